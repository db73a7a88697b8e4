name,figure,value
sus_node,bench_gram_cycles,1057
sus_node,bench_group_cycles,2737.2
sus_node,bench_hop_cycles,3
sus_node,bench_select_cycles,1928
sus_node,bench_turnaround_cycles,13
sus_node,cell_area_um2,10691.3
sus_node,core_area_um2,27090.8
sus_node,die_area_um2,28919.5
sus_node,excepted_endpoints,20770
sus_node,exceptions,11
sus_node,hold_slack_ns,0.006621
sus_node,max_delays_ns,10.941
sus_node,period_ns,0.941
sus_node,power_mw,62.5083
sus_node,setup_slack_ns,0.012634
sus_node,synth_cells,67687
sus_node,timed_endpoints,51489
sus_node,wire_length_um,488917
