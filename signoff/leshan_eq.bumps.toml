# written by flow/leshan_eq/bumps.tcl
[power]
sources.VDD = [
    ["M9", 28.710, 32.105],
    ["M9", 28.710, 38.105],
    ["M9", 28.710, 44.105],
    ["M9", 18.710, 32.105],
    ["M9", 18.710, 38.105],
    ["M9", 18.710, 44.105],
    ["M9", 28.710, 132.105],
    ["M9", 28.710, 138.105],
    ["M9", 28.710, 144.105],
    ["M9", 18.710, 132.105],
    ["M9", 18.710, 138.105],
    ["M9", 18.710, 144.105],
    ["M9", 28.710, 232.105],
    ["M9", 28.710, 238.105],
    ["M9", 28.710, 244.105],
    ["M9", 18.710, 232.105],
    ["M9", 18.710, 238.105],
    ["M9", 18.710, 244.105],
    ["M9", 78.710, 82.105],
    ["M9", 78.710, 88.105],
    ["M9", 78.710, 94.105],
    ["M9", 68.710, 82.105],
    ["M9", 68.710, 88.105],
    ["M9", 68.710, 94.105],
    ["M9", 78.710, 182.105],
    ["M9", 78.710, 188.105],
    ["M9", 78.710, 194.105],
    ["M9", 68.710, 182.105],
    ["M9", 68.710, 188.105],
    ["M9", 68.710, 194.105],
    ["M9", 128.710, 32.105],
    ["M9", 128.710, 38.105],
    ["M9", 128.710, 44.105],
    ["M9", 118.710, 32.105],
    ["M9", 118.710, 38.105],
    ["M9", 118.710, 44.105],
    ["M9", 128.710, 132.105],
    ["M9", 128.710, 138.105],
    ["M9", 128.710, 144.105],
    ["M9", 118.710, 132.105],
    ["M9", 118.710, 138.105],
    ["M9", 118.710, 144.105],
    ["M9", 128.710, 232.105],
    ["M9", 128.710, 238.105],
    ["M9", 128.710, 244.105],
    ["M9", 118.710, 232.105],
    ["M9", 118.710, 238.105],
    ["M9", 118.710, 244.105],
    ["M9", 178.710, 82.105],
    ["M9", 178.710, 88.105],
    ["M9", 178.710, 94.105],
    ["M9", 168.710, 82.105],
    ["M9", 168.710, 88.105],
    ["M9", 168.710, 94.105],
    ["M9", 178.710, 182.105],
    ["M9", 178.710, 188.105],
    ["M9", 178.710, 194.105],
    ["M9", 168.710, 182.105],
    ["M9", 168.710, 188.105],
    ["M9", 168.710, 194.105],
    ["M9", 228.710, 32.105],
    ["M9", 228.710, 38.105],
    ["M9", 228.710, 44.105],
    ["M9", 218.710, 32.105],
    ["M9", 218.710, 38.105],
    ["M9", 218.710, 44.105],
    ["M9", 228.710, 132.105],
    ["M9", 228.710, 138.105],
    ["M9", 228.710, 144.105],
    ["M9", 218.710, 132.105],
    ["M9", 218.710, 138.105],
    ["M9", 218.710, 144.105],
    ["M9", 228.710, 232.105],
    ["M9", 228.710, 238.105],
    ["M9", 228.710, 244.105],
    ["M9", 218.710, 232.105],
    ["M9", 218.710, 238.105],
    ["M9", 218.710, 244.105],
    ["M9", 278.710, 82.105],
    ["M9", 278.710, 88.105],
    ["M9", 278.710, 94.105],
    ["M9", 268.710, 82.105],
    ["M9", 268.710, 88.105],
    ["M9", 268.710, 94.105],
    ["M9", 278.710, 182.105],
    ["M9", 278.710, 188.105],
    ["M9", 278.710, 194.105],
    ["M9", 268.710, 182.105],
    ["M9", 268.710, 188.105],
    ["M9", 268.710, 194.105],
    ["M9", 328.710, 32.105],
    ["M9", 328.710, 38.105],
    ["M9", 328.710, 44.105],
    ["M9", 318.710, 32.105],
    ["M9", 318.710, 38.105],
    ["M9", 318.710, 44.105],
    ["M9", 328.710, 132.105],
    ["M9", 328.710, 138.105],
    ["M9", 328.710, 144.105],
    ["M9", 318.710, 132.105],
    ["M9", 318.710, 138.105],
    ["M9", 318.710, 144.105],
    ["M9", 328.710, 232.105],
    ["M9", 328.710, 238.105],
    ["M9", 328.710, 244.105],
    ["M9", 318.710, 232.105],
    ["M9", 318.710, 238.105],
    ["M9", 318.710, 244.105],
    ["M9", 378.710, 82.105],
    ["M9", 378.710, 88.105],
    ["M9", 378.710, 94.105],
    ["M9", 368.710, 82.105],
    ["M9", 368.710, 88.105],
    ["M9", 368.710, 94.105],
    ["M9", 378.710, 182.105],
    ["M9", 378.710, 188.105],
    ["M9", 378.710, 194.105],
    ["M9", 368.710, 182.105],
    ["M9", 368.710, 188.105],
    ["M9", 368.710, 194.105],
    ["M9", 428.710, 32.105],
    ["M9", 428.710, 38.105],
    ["M9", 428.710, 44.105],
    ["M9", 418.710, 32.105],
    ["M9", 418.710, 38.105],
    ["M9", 418.710, 44.105],
    ["M9", 428.710, 132.105],
    ["M9", 428.710, 138.105],
    ["M9", 428.710, 144.105],
    ["M9", 418.710, 132.105],
    ["M9", 418.710, 138.105],
    ["M9", 418.710, 144.105],
    ["M9", 428.710, 232.105],
    ["M9", 428.710, 238.105],
    ["M9", 428.710, 244.105],
    ["M9", 418.710, 232.105],
    ["M9", 418.710, 238.105],
    ["M9", 418.710, 244.105],
    ["M9", 478.710, 82.105],
    ["M9", 478.710, 88.105],
    ["M9", 478.710, 94.105],
    ["M9", 468.710, 82.105],
    ["M9", 468.710, 88.105],
    ["M9", 468.710, 94.105],
    ["M9", 478.710, 182.105],
    ["M9", 478.710, 188.105],
    ["M9", 478.710, 194.105],
    ["M9", 468.710, 182.105],
    ["M9", 468.710, 188.105],
    ["M9", 468.710, 194.105],
    ["M9", 528.710, 32.105],
    ["M9", 528.710, 38.105],
    ["M9", 528.710, 44.105],
    ["M9", 518.710, 32.105],
    ["M9", 518.710, 38.105],
    ["M9", 518.710, 44.105],
    ["M9", 528.710, 132.105],
    ["M9", 528.710, 138.105],
    ["M9", 528.710, 144.105],
    ["M9", 518.710, 132.105],
    ["M9", 518.710, 138.105],
    ["M9", 518.710, 144.105],
    ["M9", 528.710, 232.105],
    ["M9", 528.710, 238.105],
    ["M9", 528.710, 244.105],
    ["M9", 518.710, 232.105],
    ["M9", 518.710, 238.105],
    ["M9", 518.710, 244.105]
]
sources.VSS = [
    ["M9", 33.710, 82.105],
    ["M9", 33.710, 88.105],
    ["M9", 33.710, 94.105],
    ["M9", 23.710, 82.105],
    ["M9", 23.710, 88.105],
    ["M9", 23.710, 94.105],
    ["M9", 33.710, 182.105],
    ["M9", 33.710, 188.105],
    ["M9", 33.710, 194.105],
    ["M9", 23.710, 182.105],
    ["M9", 23.710, 188.105],
    ["M9", 23.710, 194.105],
    ["M9", 83.710, 32.105],
    ["M9", 83.710, 38.105],
    ["M9", 83.710, 44.105],
    ["M9", 73.710, 32.105],
    ["M9", 73.710, 38.105],
    ["M9", 73.710, 44.105],
    ["M9", 83.710, 132.105],
    ["M9", 83.710, 138.105],
    ["M9", 83.710, 144.105],
    ["M9", 73.710, 132.105],
    ["M9", 73.710, 138.105],
    ["M9", 73.710, 144.105],
    ["M9", 83.710, 232.105],
    ["M9", 83.710, 238.105],
    ["M9", 83.710, 244.105],
    ["M9", 73.710, 232.105],
    ["M9", 73.710, 238.105],
    ["M9", 73.710, 244.105],
    ["M9", 133.710, 82.105],
    ["M9", 133.710, 88.105],
    ["M9", 133.710, 94.105],
    ["M9", 123.710, 82.105],
    ["M9", 123.710, 88.105],
    ["M9", 123.710, 94.105],
    ["M9", 133.710, 182.105],
    ["M9", 133.710, 188.105],
    ["M9", 133.710, 194.105],
    ["M9", 123.710, 182.105],
    ["M9", 123.710, 188.105],
    ["M9", 123.710, 194.105],
    ["M9", 183.710, 32.105],
    ["M9", 183.710, 38.105],
    ["M9", 183.710, 44.105],
    ["M9", 173.710, 32.105],
    ["M9", 173.710, 38.105],
    ["M9", 173.710, 44.105],
    ["M9", 183.710, 132.105],
    ["M9", 183.710, 138.105],
    ["M9", 183.710, 144.105],
    ["M9", 173.710, 132.105],
    ["M9", 173.710, 138.105],
    ["M9", 173.710, 144.105],
    ["M9", 183.710, 232.105],
    ["M9", 183.710, 238.105],
    ["M9", 183.710, 244.105],
    ["M9", 173.710, 232.105],
    ["M9", 173.710, 238.105],
    ["M9", 173.710, 244.105],
    ["M9", 233.710, 82.105],
    ["M9", 233.710, 88.105],
    ["M9", 233.710, 94.105],
    ["M9", 223.710, 82.105],
    ["M9", 223.710, 88.105],
    ["M9", 223.710, 94.105],
    ["M9", 233.710, 182.105],
    ["M9", 233.710, 188.105],
    ["M9", 233.710, 194.105],
    ["M9", 223.710, 182.105],
    ["M9", 223.710, 188.105],
    ["M9", 223.710, 194.105],
    ["M9", 283.710, 32.105],
    ["M9", 283.710, 38.105],
    ["M9", 283.710, 44.105],
    ["M9", 273.710, 32.105],
    ["M9", 273.710, 38.105],
    ["M9", 273.710, 44.105],
    ["M9", 283.710, 132.105],
    ["M9", 283.710, 138.105],
    ["M9", 283.710, 144.105],
    ["M9", 273.710, 132.105],
    ["M9", 273.710, 138.105],
    ["M9", 273.710, 144.105],
    ["M9", 283.710, 232.105],
    ["M9", 283.710, 238.105],
    ["M9", 283.710, 244.105],
    ["M9", 273.710, 232.105],
    ["M9", 273.710, 238.105],
    ["M9", 273.710, 244.105],
    ["M9", 333.710, 82.105],
    ["M9", 333.710, 88.105],
    ["M9", 333.710, 94.105],
    ["M9", 323.710, 82.105],
    ["M9", 323.710, 88.105],
    ["M9", 323.710, 94.105],
    ["M9", 333.710, 182.105],
    ["M9", 333.710, 188.105],
    ["M9", 333.710, 194.105],
    ["M9", 323.710, 182.105],
    ["M9", 323.710, 188.105],
    ["M9", 323.710, 194.105],
    ["M9", 383.710, 32.105],
    ["M9", 383.710, 38.105],
    ["M9", 383.710, 44.105],
    ["M9", 373.710, 32.105],
    ["M9", 373.710, 38.105],
    ["M9", 373.710, 44.105],
    ["M9", 383.710, 132.105],
    ["M9", 383.710, 138.105],
    ["M9", 383.710, 144.105],
    ["M9", 373.710, 132.105],
    ["M9", 373.710, 138.105],
    ["M9", 373.710, 144.105],
    ["M9", 383.710, 232.105],
    ["M9", 383.710, 238.105],
    ["M9", 383.710, 244.105],
    ["M9", 373.710, 232.105],
    ["M9", 373.710, 238.105],
    ["M9", 373.710, 244.105],
    ["M9", 433.710, 82.105],
    ["M9", 433.710, 88.105],
    ["M9", 433.710, 94.105],
    ["M9", 423.710, 82.105],
    ["M9", 423.710, 88.105],
    ["M9", 423.710, 94.105],
    ["M9", 433.710, 182.105],
    ["M9", 433.710, 188.105],
    ["M9", 433.710, 194.105],
    ["M9", 423.710, 182.105],
    ["M9", 423.710, 188.105],
    ["M9", 423.710, 194.105],
    ["M9", 483.710, 32.105],
    ["M9", 483.710, 38.105],
    ["M9", 483.710, 44.105],
    ["M9", 473.710, 32.105],
    ["M9", 473.710, 38.105],
    ["M9", 473.710, 44.105],
    ["M9", 483.710, 132.105],
    ["M9", 483.710, 138.105],
    ["M9", 483.710, 144.105],
    ["M9", 473.710, 132.105],
    ["M9", 473.710, 138.105],
    ["M9", 473.710, 144.105],
    ["M9", 483.710, 232.105],
    ["M9", 483.710, 238.105],
    ["M9", 483.710, 244.105],
    ["M9", 473.710, 232.105],
    ["M9", 473.710, 238.105],
    ["M9", 473.710, 244.105],
    ["M9", 533.710, 82.105],
    ["M9", 533.710, 88.105],
    ["M9", 533.710, 94.105],
    ["M9", 523.710, 82.105],
    ["M9", 523.710, 88.105],
    ["M9", 523.710, 94.105],
    ["M9", 533.710, 182.105],
    ["M9", 533.710, 188.105],
    ["M9", 533.710, 194.105],
    ["M9", 523.710, 182.105],
    ["M9", 523.710, 188.105],
    ["M9", 523.710, 194.105]
]
