name,figure,value
doa,bench_cycles_per_detection,8437
doa,bench_engine_cycles,8542
doa,bench_root_cycles,8508
doa,cell_area_um2,14453
doa,core_area_um2,39035
doa,die_area_um2,39925.2
doa,excepted_endpoints,612
doa,exceptions,22
doa,hold_slack_ns,0.011167
doa,max_delays_ns,1.176
doa,period_ns,1.176
doa,power_mw,71.5443
doa,setup_slack_ns,0.056821
doa,synth_cells,81665
doa,timed_endpoints,65150
doa,wire_length_um,781296
doa_1g,bench_cycles_per_detection,8437
doa_1g,bench_engine_cycles,8542
doa_1g,bench_root_cycles,8508
doa_1g,cell_area_um2,14806.7
doa_1g,core_area_um2,39035
doa_1g,die_area_um2,39925.2
doa_1g,excepted_endpoints,612
doa_1g,exceptions,22
doa_1g,hold_slack_ns,0.009638
doa_1g,max_delays_ns,1
doa_1g,period_ns,1
doa_1g,power_mw,85.2275
doa_1g,setup_slack_ns,0.029453
doa_1g,synth_cells,84724
doa_1g,timed_endpoints,65150
doa_1g,wire_length_um,816081
doa_1g_revb,bench_cycles_per_detection,8437
doa_1g_revb,bench_engine_cycles,8542
doa_1g_revb,bench_root_cycles,8508
doa_1g_revb,cell_area_um2,14823
doa_1g_revb,core_area_um2,39035
doa_1g_revb,die_area_um2,39925.2
doa_1g_revb,excepted_endpoints,642
doa_1g_revb,exceptions,22
doa_1g_revb,hold_slack_ns,0.007384
doa_1g_revb,max_delays_ns,1
doa_1g_revb,period_ns,1
doa_1g_revb,power_mw,85.2522
doa_1g_revb,setup_slack_ns,0.023766
doa_1g_revb,synth_cells,84720
doa_1g_revb,timed_endpoints,65230
doa_1g_revb,wire_length_um,820245
doa_revb,bench_cycles_per_detection,8437
doa_revb,bench_engine_cycles,8542
doa_revb,bench_root_cycles,8508
doa_revb,cell_area_um2,14469.3
doa_revb,core_area_um2,39035
doa_revb,die_area_um2,39925.2
doa_revb,excepted_endpoints,642
doa_revb,exceptions,22
doa_revb,hold_slack_ns,0.011172
doa_revb,max_delays_ns,1.176
doa_revb,period_ns,1.176
doa_revb,power_mw,71.5623
doa_revb,setup_slack_ns,0.03389
doa_revb,synth_cells,84712
doa_revb,timed_endpoints,65230
doa_revb,wire_length_um,786472
