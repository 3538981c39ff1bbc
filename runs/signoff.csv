name,figure,value
eq_engine,bench_symbols_per_cycle,53.125
eq_engine,cell_area_um2,5770.4
eq_engine,core_area_um2,12308.4
eq_engine,die_area_um2,12605.3
eq_engine,excepted_endpoints,0
eq_engine,exceptions,3
eq_engine,hold_slack_ns,0.006062
eq_engine,period_ns,1
eq_engine,power_mw,21.7561
eq_engine,setup_slack_ns,0.016862
eq_engine,synth_cells,35623
eq_engine,timed_endpoints,32050
eq_engine,wire_length_um,251549
leshan_eq,bench_symbols_per_cycle,53.125
leshan_eq,cell_area_um2,3105.16
leshan_eq,core_area_um2,151987
leshan_eq,die_area_um2,152584
leshan_eq,excepted_endpoints,882
leshan_eq,exceptions,9
leshan_eq,hold_slack_ns,0.0021
leshan_eq,max_delays_ns,1
leshan_eq,period_ns,1
leshan_eq,power_mw,189.976
leshan_eq,setup_slack_ns,0.20335
leshan_eq,synth_cells,12642
leshan_eq,timed_endpoints,37603
leshan_eq,wire_length_um,578513
