name,figure,value
guanaco_sb,bench_emu_cycles_per_line,4
guanaco_sb,bench_host_cycles_per_line,2
guanaco_sb,cell_area_um2,9476.15
guanaco_sb,core_area_um2,30947.9
guanaco_sb,die_area_um2,32528.6
guanaco_sb,excepted_endpoints,6996
guanaco_sb,exceptions,26
guanaco_sb,hold_slack_ns,0.006851
guanaco_sb,max_delays_ns,5.5
guanaco_sb,period_ns,1
guanaco_sb,power_mw,50.8484
guanaco_sb,setup_slack_ns,0.054604
guanaco_sb,synth_cells,39786
guanaco_sb,timed_endpoints,66011
guanaco_sb,wire_length_um,588615
guanaco_sb_1100,bench_emu_cycles_per_line,4
guanaco_sb_1100,bench_host_cycles_per_line,2
guanaco_sb_1100,cell_area_um2,9592.75
guanaco_sb_1100,core_area_um2,30947.9
guanaco_sb_1100,die_area_um2,32528.6
guanaco_sb_1100,excepted_endpoints,7100
guanaco_sb_1100,exceptions,26
guanaco_sb_1100,hold_slack_ns,0.006618
guanaco_sb_1100,max_delays_ns,5.409
guanaco_sb_1100,period_ns,0.909
guanaco_sb_1100,power_mw,55.1634
guanaco_sb_1100,setup_slack_ns,0.00171
guanaco_sb_1100,synth_cells,40062
guanaco_sb_1100,timed_endpoints,66425
guanaco_sb_1100,wire_length_um,648961
