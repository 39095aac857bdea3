name,figure,value
doa,bench_cycles_per_detection,8555
doa,bench_engine_cycles,8674
doa,bench_root_cycles,8637
doa,cell_area_um2,14094.1
doa,core_area_um2,39035
doa,die_area_um2,39925.2
doa,excepted_endpoints,612
doa,exceptions,22
doa,hold_slack_ns,0.01092
doa,max_delays_ns,1.176
doa,period_ns,1.176
doa,power_mw,69.7701
doa,setup_slack_ns,0.048675
doa,synth_cells,80200
doa,timed_endpoints,64754
doa,wire_length_um,723872
