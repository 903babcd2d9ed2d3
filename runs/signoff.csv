name,figure,value
fac_lane,bench_compressible_words_per_cycle,16
fac_lane,bench_cycles,5214
fac_lane,bench_incompressible_words_per_cycle,15.515
fac_lane,bench_latency_cycles,23
fac_lane,bench_steady_end_ns,3927.9
fac_lane,bench_steady_start_ns,1815.9
fac_lane,cell_area_um2,3926.45
fac_lane,core_area_um2,13602.7
fac_lane,die_area_um2,14121.9
fac_lane,excepted_endpoints,0
fac_lane,exceptions,2
fac_lane,hold_slack_ns,0.008128
fac_lane,period_ns,1
fac_lane,power_mw,34.5834
fac_lane,setup_slack_ns,0.065092
fac_lane,synth_cells,21418
fac_lane,timed_endpoints,43928
fac_lane,wire_length_um,210229
urtica_fac,bench_compressible_words_per_cycle,16
urtica_fac,bench_cycles,5214
urtica_fac,bench_incompressible_words_per_cycle,15.515
urtica_fac,bench_latency_cycles,23
urtica_fac,bench_steady_end_ns,3927.9
urtica_fac,bench_steady_start_ns,1815.9
urtica_fac,cell_area_um2,8885.49
urtica_fac,core_area_um2,89619.7
urtica_fac,die_area_um2,92927.4
urtica_fac,excepted_endpoints,1159
urtica_fac,exceptions,18
urtica_fac,hold_slack_ns,0.009423
urtica_fac,max_delays_ns,1
urtica_fac,multicycles,3
urtica_fac,period_ns,1
urtica_fac,power_mw,226.859
urtica_fac,setup_slack_ns,0.012934
urtica_fac,synth_cells,50508
urtica_fac,timed_endpoints,99064
urtica_fac,wire_length_um,818006
