name,figure,value
mee,bench_cycles_per_line,17.11
mee,bench_keystream_cycles,26
mee,bench_keystream_cycles_loaded,75.36
mee,cell_area_um2,27037.1
mee,core_area_um2,62360.4
mee,die_area_um2,64665.2
mee,excepted_endpoints,0
mee,exceptions,2
mee,hold_slack_ns,-0.099
mee,period_ns,0.909
mee,power_mw,173.163
mee,setup_slack_ns,-0.642777
mee,synth_cells,178183
mee,timed_endpoints,108150
mee,wire_length_um,2.29861e+06
mee_short,bench_cycles_per_line,17.16
mee_short,bench_keystream_cycles,26
mee_short,bench_keystream_cycles_loaded,88.51
mee_short,cell_area_um2,26571.1
mee_short,core_area_um2,59318.4
mee_short,die_area_um2,61585.9
mee_short,excepted_endpoints,0
mee_short,exceptions,2
mee_short,hold_slack_ns,-0.203456
mee_short,period_ns,0.909
mee_short,power_mw,172.676
mee_short,setup_slack_ns,-0.721882
mee_short,synth_cells,178183
mee_short,timed_endpoints,108150
mee_short,wire_length_um,2.18802e+06
