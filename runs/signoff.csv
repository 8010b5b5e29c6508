name,figure,value
porpoise_fec,bench_cycles_per_row,256
porpoise_fec,bench_latency_cycles,580
porpoise_fec,cell_area_um2,15529.8
porpoise_fec,core_area_um2,36654.4
porpoise_fec,die_area_um2,38426.8
porpoise_fec,excepted_endpoints,326
porpoise_fec,exceptions,7
porpoise_fec,hold_slack_ns,0.003898
porpoise_fec,max_delays_ns,1
porpoise_fec,period_ns,1
porpoise_fec,power_mw,53.3032
porpoise_fec,setup_slack_ns,0.011049
porpoise_fec,synth_cells,82639
porpoise_fec,timed_endpoints,73739
porpoise_fec,wire_length_um,1.19157e+06
