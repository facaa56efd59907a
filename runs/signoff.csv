name,figure,value
guanaco_sb,bench_emu_cycles_per_line,4
guanaco_sb,bench_host_cycles_per_line,2
guanaco_sb,cell_area_um2,9440.55
guanaco_sb,core_area_um2,30947.9
guanaco_sb,die_area_um2,32528.6
guanaco_sb,excepted_endpoints,6786
guanaco_sb,exceptions,26
guanaco_sb,hold_slack_ns,0.007662
guanaco_sb,max_delays_ns,5.5
guanaco_sb,period_ns,1
guanaco_sb,power_mw,48.6822
guanaco_sb,setup_slack_ns,0.055369
guanaco_sb,standard_cell_power_mw,6.65045
guanaco_sb,synth_cells,40107
guanaco_sb,timed_endpoints,65685
guanaco_sb,wire_length_um,608780
guanaco_sb_1100,bench_emu_cycles_per_line,4
guanaco_sb_1100,bench_host_cycles_per_line,2
guanaco_sb_1100,cell_area_um2,9500.98
guanaco_sb_1100,core_area_um2,30947.9
guanaco_sb_1100,die_area_um2,32528.6
guanaco_sb_1100,excepted_endpoints,6868
guanaco_sb_1100,exceptions,26
guanaco_sb_1100,hold_slack_ns,0.006589
guanaco_sb_1100,max_delays_ns,5.409
guanaco_sb_1100,period_ns,0.909
guanaco_sb_1100,power_mw,51.926
guanaco_sb_1100,setup_slack_ns,0.001695
guanaco_sb_1100,standard_cell_power_mw,6.93318
guanaco_sb_1100,synth_cells,40337
guanaco_sb_1100,timed_endpoints,65531
guanaco_sb_1100,wire_length_um,598598
guanaco_sb_wide,bench_emu_cycles_per_line,4
guanaco_sb_wide,bench_host_cycles_per_line,2
guanaco_sb_wide,cell_area_um2,9360.78
guanaco_sb_wide,core_area_um2,30947.9
guanaco_sb_wide,die_area_um2,32528.6
guanaco_sb_wide,excepted_endpoints,6692
guanaco_sb_wide,exceptions,26
guanaco_sb_wide,hold_slack_ns,0.007468
guanaco_sb_wide,max_delays_ns,5.5
guanaco_sb_wide,period_ns,1
guanaco_sb_wide,power_mw,42.5225
guanaco_sb_wide,setup_slack_ns,0.036969
guanaco_sb_wide,standard_cell_power_mw,6.13042
guanaco_sb_wide,synth_cells,40028
guanaco_sb_wide,timed_endpoints,65041
guanaco_sb_wide,wire_length_um,564578
