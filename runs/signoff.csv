name,figure,value
guanaco_sb,bench_emu_cycles_per_line,4
guanaco_sb,bench_host_cycles_per_line,2
guanaco_sb,cell_area_um2,9464.02
guanaco_sb,core_area_um2,30947.9
guanaco_sb,die_area_um2,32528.6
guanaco_sb,excepted_endpoints,6866
guanaco_sb,exceptions,26
guanaco_sb,hold_slack_ns,0.005735
guanaco_sb,max_delays_ns,5.5
guanaco_sb,period_ns,1
guanaco_sb,power_mw,48.7491
guanaco_sb,setup_slack_ns,0.041773
guanaco_sb,standard_cell_power_mw,6.71889
guanaco_sb,synth_cells,40083
guanaco_sb,timed_endpoints,65537
guanaco_sb,wire_length_um,615581
guanaco_sb_1100,bench_emu_cycles_per_line,4
guanaco_sb_1100,bench_host_cycles_per_line,2
guanaco_sb_1100,cell_area_um2,9509.89
guanaco_sb_1100,core_area_um2,30947.9
guanaco_sb_1100,die_area_um2,32528.6
guanaco_sb_1100,excepted_endpoints,6800
guanaco_sb_1100,exceptions,26
guanaco_sb_1100,hold_slack_ns,0.007228
guanaco_sb_1100,max_delays_ns,5.409
guanaco_sb_1100,period_ns,0.909
guanaco_sb_1100,power_mw,52.2529
guanaco_sb_1100,setup_slack_ns,0.008643
guanaco_sb_1100,standard_cell_power_mw,7.25984
guanaco_sb_1100,synth_cells,40241
guanaco_sb_1100,timed_endpoints,65405
guanaco_sb_1100,wire_length_um,598876
