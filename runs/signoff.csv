name,figure,value
guanaco_sb,bench_emu_cycles_per_line,4
guanaco_sb,bench_host_cycles_per_line,2
guanaco_sb,cell_area_um2,9229.3
guanaco_sb,core_area_um2,30947.9
guanaco_sb,die_area_um2,32528.6
guanaco_sb,excepted_endpoints,7004
guanaco_sb,exceptions,26
guanaco_sb,hold_slack_ns,0.007827
guanaco_sb,max_delays_ns,5.5
guanaco_sb,period_ns,1
guanaco_sb,power_mw,50.35
guanaco_sb,setup_slack_ns,0.055807
guanaco_sb,synth_cells,39537
guanaco_sb,timed_endpoints,65903
guanaco_sb,wire_length_um,601489
