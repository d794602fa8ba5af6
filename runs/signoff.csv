name,figure,value
lsdm_part,bench_amps_per_cycle,24
lsdm_part,bench_cycles,26437
lsdm_part,bench_lanes,3
lsdm_part,cell_area_um2,6811.92
lsdm_part,core_area_um2,14985.9
lsdm_part,die_area_um2,16062.7
lsdm_part,excepted_endpoints,0
lsdm_part,exceptions,2
lsdm_part,hold_slack_ns,0.007869
lsdm_part,period_ns,0.941
lsdm_part,power_mw,29.9154
lsdm_part,setup_slack_ns,0.034598
lsdm_part,synth_cells,28708
lsdm_part,timed_endpoints,45288
lsdm_part,wire_length_um,235248
