name,figure,value
guanaco_sb,bench_emu_cycles_per_line,4
guanaco_sb,bench_host_cycles_per_line,2
guanaco_sb,cell_area_um2,9322.35
guanaco_sb,core_area_um2,30947.9
guanaco_sb,die_area_um2,32528.6
guanaco_sb,excepted_endpoints,6980
guanaco_sb,exceptions,26
guanaco_sb,hold_slack_ns,0.006786
guanaco_sb,max_delays_ns,5.5
guanaco_sb,period_ns,1
guanaco_sb,power_mw,50.1066
guanaco_sb,setup_slack_ns,0.047399
guanaco_sb,synth_cells,39689
guanaco_sb,timed_endpoints,65669
guanaco_sb,wire_length_um,591897
guanaco_sb_1100,bench_emu_cycles_per_line,4
guanaco_sb_1100,bench_host_cycles_per_line,2
guanaco_sb_1100,cell_area_um2,9253.55
guanaco_sb_1100,core_area_um2,30947.9
guanaco_sb_1100,die_area_um2,32528.6
guanaco_sb_1100,excepted_endpoints,6980
guanaco_sb_1100,exceptions,26
guanaco_sb_1100,hold_slack_ns,0.004052
guanaco_sb_1100,max_delays_ns,5.409
guanaco_sb_1100,period_ns,0.909
guanaco_sb_1100,power_mw,53.9444
guanaco_sb_1100,setup_slack_ns,0.010947
guanaco_sb_1100,synth_cells,40065
guanaco_sb_1100,timed_endpoints,65579
guanaco_sb_1100,wire_length_um,582932
