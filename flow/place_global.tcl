# -----------------------------------------------------------------------------
# place_global.tcl    Timing-driven global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_grid
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

run_hook place_global
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

save_stage 4_global_place
