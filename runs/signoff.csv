name,figure,value
porpoise_fec,bench_cycles_per_row,256
porpoise_fec,bench_latency_cycles,580
porpoise_fec,cell_area_um2,16052.5
porpoise_fec,core_area_um2,36654.4
porpoise_fec,die_area_um2,38426.8
porpoise_fec,excepted_endpoints,326
porpoise_fec,exceptions,7
porpoise_fec,hold_slack_ns,0.003119
porpoise_fec,max_delays_ns,1
porpoise_fec,period_ns,1
porpoise_fec,power_mw,57.045
porpoise_fec,setup_slack_ns,0.010816
porpoise_fec,synth_cells,81269
porpoise_fec,timed_endpoints,71873
porpoise_fec,wire_length_um,1.25406e+06
