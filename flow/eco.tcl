# -----------------------------------------------------------------------------
# eco.tcl    Hold repair on the routed database's extraction
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage 9_route
read_tree_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $out_dir/10_eco_before.spef
read_extraction $out_dir/10_eco_before.spef
set before [report_stage_timing 10_eco_before]

# =============================================================================
# Repair
# =============================================================================

# Estimates before routing left a few ends short of the hold margin at the
# fast corner. The decap and fillers make room for hold cells, the repair is
# routed incrementally, and the gaps are filled again before detailed routing.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/10_eco_drc.rpt -verbose 1

set violations 0
if {[file exists $out_dir/reports/10_eco_drc.rpt]} {
  set channel [open $out_dir/reports/10_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}

save_stage 10_eco

extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $out_dir/10_eco.spef
read_extraction $out_dir/10_eco.spef
set figures [report_stage_timing 10_eco]
dict set figures before_wns_ps  [dict get $before wns_ps]
dict set figures before_hold_ps [dict get $before hold_ps]
dict set figures router_violations $violations
write_figures 10_eco $figures
