name,figure,value
eq_engine,bench_symbols_per_cycle,53.125
eq_engine,cell_area_um2,5004.7
eq_engine,core_area_um2,11614.7
eq_engine,die_area_um2,11903.1
eq_engine,excepted_endpoints,0
eq_engine,exceptions,3
eq_engine,hold_slack_ns,0.003761
eq_engine,period_ns,1
eq_engine,power_mw,21.0696
eq_engine,setup_slack_ns,0.01624
eq_engine,synth_cells,32404
eq_engine,timed_endpoints,32115
eq_engine,wire_length_um,241616
leshan_eq,bench_symbols_per_cycle,53.125
leshan_eq,cell_area_um2,3005.32
leshan_eq,core_area_um2,146500
leshan_eq,die_area_um2,147203
leshan_eq,excepted_endpoints,834
leshan_eq,exceptions,9
leshan_eq,hold_slack_ns,0.003803
leshan_eq,max_delays_ns,1
leshan_eq,period_ns,1
leshan_eq,power_mw,184.418
leshan_eq,setup_slack_ns,0.133792
leshan_eq,synth_cells,12508
leshan_eq,timed_endpoints,37555
leshan_eq,wire_length_um,569327
