name,figure,value
guanaco_sb,bench_emu_cycles_per_line,4
guanaco_sb,bench_host_cycles_per_line,2
guanaco_sb,cell_area_um2,9441.88
guanaco_sb,core_area_um2,30947.9
guanaco_sb,die_area_um2,32528.6
guanaco_sb,excepted_endpoints,6846
guanaco_sb,exceptions,26
guanaco_sb,hold_slack_ns,0.005928
guanaco_sb,max_delays_ns,5.5
guanaco_sb,period_ns,1
guanaco_sb,power_mw,48.4448
guanaco_sb,setup_slack_ns,0.044719
guanaco_sb,standard_cell_power_mw,6.41571
guanaco_sb,synth_cells,40083
guanaco_sb,timed_endpoints,65513
guanaco_sb,wire_length_um,585266
guanaco_sb_1100,bench_emu_cycles_per_line,4
guanaco_sb_1100,bench_host_cycles_per_line,2
guanaco_sb_1100,cell_area_um2,9451.03
guanaco_sb_1100,core_area_um2,30947.9
guanaco_sb_1100,die_area_um2,32528.6
guanaco_sb_1100,excepted_endpoints,6814
guanaco_sb_1100,exceptions,26
guanaco_sb_1100,hold_slack_ns,0.006326
guanaco_sb_1100,max_delays_ns,5.409
guanaco_sb_1100,period_ns,0.909
guanaco_sb_1100,power_mw,51.9549
guanaco_sb_1100,setup_slack_ns,0.004881
guanaco_sb_1100,standard_cell_power_mw,6.96398
guanaco_sb_1100,synth_cells,40241
guanaco_sb_1100,timed_endpoints,65473
guanaco_sb_1100,wire_length_um,601222
guanaco_sb_wide,bench_emu_cycles_per_line,4
guanaco_sb_wide,bench_host_cycles_per_line,2
guanaco_sb_wide,cell_area_um2,9396.75
guanaco_sb_wide,core_area_um2,30947.9
guanaco_sb_wide,die_area_um2,32528.6
guanaco_sb_wide,excepted_endpoints,6664
guanaco_sb_wide,exceptions,26
guanaco_sb_wide,hold_slack_ns,0.008395
guanaco_sb_wide,max_delays_ns,5.5
guanaco_sb_wide,period_ns,1
guanaco_sb_wide,power_mw,42.7609
guanaco_sb_wide,setup_slack_ns,0.044317
guanaco_sb_wide,standard_cell_power_mw,6.36948
guanaco_sb_wide,synth_cells,40090
guanaco_sb_wide,timed_endpoints,65023
guanaco_sb_wide,wire_length_um,560285
