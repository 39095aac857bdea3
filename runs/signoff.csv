name,figure,value
doa,bench_cycles_per_detection,8437
doa,bench_engine_cycles,8542
doa,bench_root_cycles,8508
doa,cell_area_um2,14219.9
doa,core_area_um2,39035
doa,die_area_um2,39925.2
doa,excepted_endpoints,612
doa,exceptions,22
doa,hold_slack_ns,0.010823
doa,max_delays_ns,1.176
doa,period_ns,1.176
doa,power_mw,70.3691
doa,setup_slack_ns,0.031504
doa,synth_cells,80547
doa,timed_endpoints,64874
doa,wire_length_um,746109
doa_1g,bench_cycles_per_detection,8442
doa_1g,bench_engine_cycles,8542
doa_1g,bench_root_cycles,8508
doa_1g,cell_area_um2,14171.5
doa_1g,core_area_um2,39035
doa_1g,die_area_um2,39925.2
doa_1g,excepted_endpoints,612
doa_1g,exceptions,22
doa_1g,hold_slack_ns,0.010566
doa_1g,max_delays_ns,1
doa_1g,period_ns,1
doa_1g,power_mw,82.3455
doa_1g,setup_slack_ns,0.023293
doa_1g,synth_cells,82146
doa_1g,timed_endpoints,64770
doa_1g,wire_length_um,741578
doa_1g_revb,bench_cycles_per_detection,8442
doa_1g_revb,bench_engine_cycles,8542
doa_1g_revb,bench_root_cycles,8508
doa_1g_revb,cell_area_um2,14187.6
doa_1g_revb,core_area_um2,39035
doa_1g_revb,die_area_um2,39925.2
doa_1g_revb,excepted_endpoints,642
doa_1g_revb,exceptions,22
doa_1g_revb,hold_slack_ns,0.010568
doa_1g_revb,max_delays_ns,1
doa_1g_revb,period_ns,1
doa_1g_revb,power_mw,82.3649
doa_1g_revb,setup_slack_ns,0.020996
doa_1g_revb,synth_cells,83382
doa_1g_revb,timed_endpoints,64850
doa_1g_revb,wire_length_um,746395
doa_revb,bench_cycles_per_detection,8437
doa_revb,bench_engine_cycles,8542
doa_revb,bench_root_cycles,8508
doa_revb,cell_area_um2,14235.8
doa_revb,core_area_um2,39035
doa_revb,die_area_um2,39925.2
doa_revb,excepted_endpoints,642
doa_revb,exceptions,22
doa_revb,hold_slack_ns,0.010111
doa_revb,max_delays_ns,1.176
doa_revb,period_ns,1.176
doa_revb,power_mw,70.3811
doa_revb,setup_slack_ns,0.031505
doa_revb,synth_cells,80832
doa_revb,timed_endpoints,64954
doa_revb,wire_length_um,748294
