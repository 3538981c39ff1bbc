# written by flow/leshan_eq/bumps.tcl
[power]
sources.VDD = [
    ["M9", 48.796, 29.648],
    ["M9", 48.796, 35.648],
    ["M9", 48.796, 41.648],
    ["M9", 38.796, 29.648],
    ["M9", 38.796, 35.648],
    ["M9", 38.796, 41.648],
    ["M9", 48.796, 129.648],
    ["M9", 48.796, 135.648],
    ["M9", 48.796, 141.648],
    ["M9", 38.796, 129.648],
    ["M9", 38.796, 135.648],
    ["M9", 38.796, 141.648],
    ["M9", 48.796, 229.648],
    ["M9", 48.796, 235.648],
    ["M9", 48.796, 241.648],
    ["M9", 38.796, 229.648],
    ["M9", 38.796, 235.648],
    ["M9", 38.796, 241.648],
    ["M9", 98.796, 79.648],
    ["M9", 98.796, 85.648],
    ["M9", 98.796, 91.648],
    ["M9", 88.796, 79.648],
    ["M9", 88.796, 85.648],
    ["M9", 88.796, 91.648],
    ["M9", 98.796, 179.648],
    ["M9", 98.796, 185.648],
    ["M9", 98.796, 191.648],
    ["M9", 88.796, 179.648],
    ["M9", 88.796, 185.648],
    ["M9", 88.796, 191.648],
    ["M9", 148.796, 29.648],
    ["M9", 148.796, 35.648],
    ["M9", 148.796, 41.648],
    ["M9", 138.796, 29.648],
    ["M9", 138.796, 35.648],
    ["M9", 138.796, 41.648],
    ["M9", 148.796, 129.648],
    ["M9", 148.796, 135.648],
    ["M9", 148.796, 141.648],
    ["M9", 138.796, 129.648],
    ["M9", 138.796, 135.648],
    ["M9", 138.796, 141.648],
    ["M9", 148.796, 229.648],
    ["M9", 148.796, 235.648],
    ["M9", 148.796, 241.648],
    ["M9", 138.796, 229.648],
    ["M9", 138.796, 235.648],
    ["M9", 138.796, 241.648],
    ["M9", 198.796, 79.648],
    ["M9", 198.796, 85.648],
    ["M9", 198.796, 91.648],
    ["M9", 188.796, 79.648],
    ["M9", 188.796, 85.648],
    ["M9", 188.796, 91.648],
    ["M9", 198.796, 179.648],
    ["M9", 198.796, 185.648],
    ["M9", 198.796, 191.648],
    ["M9", 188.796, 179.648],
    ["M9", 188.796, 185.648],
    ["M9", 188.796, 191.648],
    ["M9", 248.796, 29.648],
    ["M9", 248.796, 35.648],
    ["M9", 248.796, 41.648],
    ["M9", 238.796, 29.648],
    ["M9", 238.796, 35.648],
    ["M9", 238.796, 41.648],
    ["M9", 248.796, 129.648],
    ["M9", 248.796, 135.648],
    ["M9", 248.796, 141.648],
    ["M9", 238.796, 129.648],
    ["M9", 238.796, 135.648],
    ["M9", 238.796, 141.648],
    ["M9", 248.796, 229.648],
    ["M9", 248.796, 235.648],
    ["M9", 248.796, 241.648],
    ["M9", 238.796, 229.648],
    ["M9", 238.796, 235.648],
    ["M9", 238.796, 241.648],
    ["M9", 298.796, 79.648],
    ["M9", 298.796, 85.648],
    ["M9", 298.796, 91.648],
    ["M9", 288.796, 79.648],
    ["M9", 288.796, 85.648],
    ["M9", 288.796, 91.648],
    ["M9", 298.796, 179.648],
    ["M9", 298.796, 185.648],
    ["M9", 298.796, 191.648],
    ["M9", 288.796, 179.648],
    ["M9", 288.796, 185.648],
    ["M9", 288.796, 191.648],
    ["M9", 348.796, 29.648],
    ["M9", 348.796, 35.648],
    ["M9", 348.796, 41.648],
    ["M9", 338.796, 29.648],
    ["M9", 338.796, 35.648],
    ["M9", 338.796, 41.648],
    ["M9", 348.796, 129.648],
    ["M9", 348.796, 135.648],
    ["M9", 348.796, 141.648],
    ["M9", 338.796, 129.648],
    ["M9", 338.796, 135.648],
    ["M9", 338.796, 141.648],
    ["M9", 348.796, 229.648],
    ["M9", 348.796, 235.648],
    ["M9", 348.796, 241.648],
    ["M9", 338.796, 229.648],
    ["M9", 338.796, 235.648],
    ["M9", 338.796, 241.648],
    ["M9", 398.796, 79.648],
    ["M9", 398.796, 85.648],
    ["M9", 398.796, 91.648],
    ["M9", 388.796, 79.648],
    ["M9", 388.796, 85.648],
    ["M9", 388.796, 91.648],
    ["M9", 398.796, 179.648],
    ["M9", 398.796, 185.648],
    ["M9", 398.796, 191.648],
    ["M9", 388.796, 179.648],
    ["M9", 388.796, 185.648],
    ["M9", 388.796, 191.648],
    ["M9", 448.796, 29.648],
    ["M9", 448.796, 35.648],
    ["M9", 448.796, 41.648],
    ["M9", 438.796, 29.648],
    ["M9", 438.796, 35.648],
    ["M9", 438.796, 41.648],
    ["M9", 448.796, 129.648],
    ["M9", 448.796, 135.648],
    ["M9", 448.796, 141.648],
    ["M9", 438.796, 129.648],
    ["M9", 438.796, 135.648],
    ["M9", 438.796, 141.648],
    ["M9", 448.796, 229.648],
    ["M9", 448.796, 235.648],
    ["M9", 448.796, 241.648],
    ["M9", 438.796, 229.648],
    ["M9", 438.796, 235.648],
    ["M9", 438.796, 241.648],
    ["M9", 498.796, 79.648],
    ["M9", 498.796, 85.648],
    ["M9", 498.796, 91.648],
    ["M9", 488.796, 79.648],
    ["M9", 488.796, 85.648],
    ["M9", 488.796, 91.648],
    ["M9", 498.796, 179.648],
    ["M9", 498.796, 185.648],
    ["M9", 498.796, 191.648],
    ["M9", 488.796, 179.648],
    ["M9", 488.796, 185.648],
    ["M9", 488.796, 191.648]
]
sources.VSS = [
    ["M9", 53.796, 79.648],
    ["M9", 53.796, 85.648],
    ["M9", 53.796, 91.648],
    ["M9", 43.796, 79.648],
    ["M9", 43.796, 85.648],
    ["M9", 43.796, 91.648],
    ["M9", 53.796, 179.648],
    ["M9", 53.796, 185.648],
    ["M9", 53.796, 191.648],
    ["M9", 43.796, 179.648],
    ["M9", 43.796, 185.648],
    ["M9", 43.796, 191.648],
    ["M9", 103.796, 29.648],
    ["M9", 103.796, 35.648],
    ["M9", 103.796, 41.648],
    ["M9", 93.796, 29.648],
    ["M9", 93.796, 35.648],
    ["M9", 93.796, 41.648],
    ["M9", 103.796, 129.648],
    ["M9", 103.796, 135.648],
    ["M9", 103.796, 141.648],
    ["M9", 93.796, 129.648],
    ["M9", 93.796, 135.648],
    ["M9", 93.796, 141.648],
    ["M9", 103.796, 229.648],
    ["M9", 103.796, 235.648],
    ["M9", 103.796, 241.648],
    ["M9", 93.796, 229.648],
    ["M9", 93.796, 235.648],
    ["M9", 93.796, 241.648],
    ["M9", 153.796, 79.648],
    ["M9", 153.796, 85.648],
    ["M9", 153.796, 91.648],
    ["M9", 143.796, 79.648],
    ["M9", 143.796, 85.648],
    ["M9", 143.796, 91.648],
    ["M9", 153.796, 179.648],
    ["M9", 153.796, 185.648],
    ["M9", 153.796, 191.648],
    ["M9", 143.796, 179.648],
    ["M9", 143.796, 185.648],
    ["M9", 143.796, 191.648],
    ["M9", 203.796, 29.648],
    ["M9", 203.796, 35.648],
    ["M9", 203.796, 41.648],
    ["M9", 193.796, 29.648],
    ["M9", 193.796, 35.648],
    ["M9", 193.796, 41.648],
    ["M9", 203.796, 129.648],
    ["M9", 203.796, 135.648],
    ["M9", 203.796, 141.648],
    ["M9", 193.796, 129.648],
    ["M9", 193.796, 135.648],
    ["M9", 193.796, 141.648],
    ["M9", 203.796, 229.648],
    ["M9", 203.796, 235.648],
    ["M9", 203.796, 241.648],
    ["M9", 193.796, 229.648],
    ["M9", 193.796, 235.648],
    ["M9", 193.796, 241.648],
    ["M9", 253.796, 79.648],
    ["M9", 253.796, 85.648],
    ["M9", 253.796, 91.648],
    ["M9", 243.796, 79.648],
    ["M9", 243.796, 85.648],
    ["M9", 243.796, 91.648],
    ["M9", 253.796, 179.648],
    ["M9", 253.796, 185.648],
    ["M9", 253.796, 191.648],
    ["M9", 243.796, 179.648],
    ["M9", 243.796, 185.648],
    ["M9", 243.796, 191.648],
    ["M9", 303.796, 29.648],
    ["M9", 303.796, 35.648],
    ["M9", 303.796, 41.648],
    ["M9", 293.796, 29.648],
    ["M9", 293.796, 35.648],
    ["M9", 293.796, 41.648],
    ["M9", 303.796, 129.648],
    ["M9", 303.796, 135.648],
    ["M9", 303.796, 141.648],
    ["M9", 293.796, 129.648],
    ["M9", 293.796, 135.648],
    ["M9", 293.796, 141.648],
    ["M9", 303.796, 229.648],
    ["M9", 303.796, 235.648],
    ["M9", 303.796, 241.648],
    ["M9", 293.796, 229.648],
    ["M9", 293.796, 235.648],
    ["M9", 293.796, 241.648],
    ["M9", 353.796, 79.648],
    ["M9", 353.796, 85.648],
    ["M9", 353.796, 91.648],
    ["M9", 343.796, 79.648],
    ["M9", 343.796, 85.648],
    ["M9", 343.796, 91.648],
    ["M9", 353.796, 179.648],
    ["M9", 353.796, 185.648],
    ["M9", 353.796, 191.648],
    ["M9", 343.796, 179.648],
    ["M9", 343.796, 185.648],
    ["M9", 343.796, 191.648],
    ["M9", 403.796, 29.648],
    ["M9", 403.796, 35.648],
    ["M9", 403.796, 41.648],
    ["M9", 393.796, 29.648],
    ["M9", 393.796, 35.648],
    ["M9", 393.796, 41.648],
    ["M9", 403.796, 129.648],
    ["M9", 403.796, 135.648],
    ["M9", 403.796, 141.648],
    ["M9", 393.796, 129.648],
    ["M9", 393.796, 135.648],
    ["M9", 393.796, 141.648],
    ["M9", 403.796, 229.648],
    ["M9", 403.796, 235.648],
    ["M9", 403.796, 241.648],
    ["M9", 393.796, 229.648],
    ["M9", 393.796, 235.648],
    ["M9", 393.796, 241.648],
    ["M9", 453.796, 79.648],
    ["M9", 453.796, 85.648],
    ["M9", 453.796, 91.648],
    ["M9", 443.796, 79.648],
    ["M9", 443.796, 85.648],
    ["M9", 443.796, 91.648],
    ["M9", 453.796, 179.648],
    ["M9", 453.796, 185.648],
    ["M9", 453.796, 191.648],
    ["M9", 443.796, 179.648],
    ["M9", 443.796, 185.648],
    ["M9", 443.796, 191.648],
    ["M9", 503.796, 29.648],
    ["M9", 503.796, 35.648],
    ["M9", 503.796, 41.648],
    ["M9", 493.796, 29.648],
    ["M9", 493.796, 35.648],
    ["M9", 493.796, 41.648],
    ["M9", 503.796, 129.648],
    ["M9", 503.796, 135.648],
    ["M9", 503.796, 141.648],
    ["M9", 493.796, 129.648],
    ["M9", 493.796, 135.648],
    ["M9", 493.796, 141.648],
    ["M9", 503.796, 229.648],
    ["M9", 503.796, 235.648],
    ["M9", 503.796, 241.648],
    ["M9", 493.796, 229.648],
    ["M9", 493.796, 235.648],
    ["M9", 493.796, 241.648]
]
