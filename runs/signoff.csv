name,figure,value
lsdm_part,bench_amps_per_cycle,24
lsdm_part,bench_cycles,26437
lsdm_part,bench_lanes,3
lsdm_part,cell_area_um2,7251.26
lsdm_part,core_area_um2,15676.4
lsdm_part,die_area_um2,16777.5
lsdm_part,excepted_endpoints,0
lsdm_part,exceptions,2
lsdm_part,hold_slack_ns,0.009794
lsdm_part,period_ns,0.941
lsdm_part,power_mw,29.7458
lsdm_part,setup_slack_ns,0.036761
lsdm_part,synth_cells,30341
lsdm_part,timed_endpoints,48384
lsdm_part,wire_length_um,249098
lsdm_part_l4,bench_amps_per_cycle,32
lsdm_part_l4,bench_cycles,26726
lsdm_part_l4,bench_lanes,4
lsdm_part_l4,cell_area_um2,9696.52
lsdm_part_l4,core_area_um2,19438.8
lsdm_part_l4,die_area_um2,20663
lsdm_part_l4,excepted_endpoints,0
lsdm_part_l4,exceptions,2
lsdm_part_l4,hold_slack_ns,0.009726
lsdm_part_l4,period_ns,0.941
lsdm_part_l4,power_mw,32.261
lsdm_part_l4,setup_slack_ns,0.039804
lsdm_part_l4,synth_cells,39834
lsdm_part_l4,timed_endpoints,62846
lsdm_part_l4,wire_length_um,328515
lsdm_top,amps_per_lane_cycle,8
lsdm_top,bench_amps_per_cycle,24
lsdm_top,bench_cycles,26437
lsdm_top,bench_lanes,3
lsdm_top,cell_area_um2,3196.32
lsdm_top,core_area_um2,100461
lsdm_top,die_area_um2,178846
lsdm_top,excepted_endpoints,752
lsdm_top,exceptions,14
lsdm_top,hold_slack_ns,0.012474
lsdm_top,max_delays_ns,0.941
lsdm_top,period_ns,0.941
lsdm_top,power_mw,241.162
lsdm_top,setup_slack_ns,0.089076
lsdm_top,synth_cells,10988
lsdm_top,timed_endpoints,21854
lsdm_top,wire_length_um,440565
lsdm_top_eco,amps_per_lane_cycle,8
lsdm_top_eco,bench_amps_per_cycle,24
lsdm_top_eco,bench_cycles,26437
lsdm_top_eco,bench_lanes,3
lsdm_top_eco,cell_area_um2,3182.14
lsdm_top_eco,core_area_um2,100461
lsdm_top_eco,die_area_um2,178846
lsdm_top_eco,excepted_endpoints,752
lsdm_top_eco,exceptions,14
lsdm_top_eco,hold_slack_ns,0.012502
lsdm_top_eco,max_delays_ns,0.941
lsdm_top_eco,period_ns,0.941
lsdm_top_eco,power_mw,240.959
lsdm_top_eco,setup_slack_ns,0.024032
lsdm_top_eco,synth_cells,11002
lsdm_top_eco,timed_endpoints,21850
lsdm_top_eco,wire_length_um,446447
lsdm_top_l4,bench_amps_per_cycle,32
lsdm_top_l4,bench_cycles,26726
lsdm_top_l4,bench_lanes,4
lsdm_top_l4,cell_area_um2,3291.36
lsdm_top_l4,core_area_um2,119614
lsdm_top_l4,die_area_um2,214711
lsdm_top_l4,excepted_endpoints,752
lsdm_top_l4,exceptions,14
lsdm_top_l4,hold_slack_ns,0.01393
lsdm_top_l4,max_delays_ns,0.941
lsdm_top_l4,period_ns,0.941
lsdm_top_l4,power_mw,261.293
lsdm_top_l4,setup_slack_ns,0.010894
lsdm_top_l4,synth_cells,10992
lsdm_top_l4,timed_endpoints,21838
lsdm_top_l4,wire_length_um,486806
