# -----------------------------------------------------------------------------
# route_detailed.tcl    Detailed route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage 8_grt
read_tree_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $out_dir/reports/9_route_drc.rpt -verbose 1

set violations 0
if {[file exists $out_dir/reports/9_route_drc.rpt]} {
  set channel [open $out_dir/reports/9_route_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}

save_stage 9_route

extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $out_dir/9_route.spef
read_extraction $out_dir/9_route.spef
set figures [report_stage_timing 9_route]
dict set figures router_violations $violations
write_figures 9_route $figures
