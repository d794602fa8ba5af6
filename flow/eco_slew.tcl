# -----------------------------------------------------------------------------
# eco_slew.tcl    Slew repair at SS on the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage 10_eco
read_tree_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $out_dir/11_slew_before.spef
read_extraction $out_dir/11_slew_before.spef
set before [report_stage_timing 11_slew_before]
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/11_slew_before.rpt

# =============================================================================
# Repair
# =============================================================================

# The global route's estimate left a long net under its slew limit that the
# extraction puts above it at SS. The repair sizes or buffers such drivers
# on the routed nets and routes the change incrementally.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin
detailed_placement
check_placement
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/11_slew_drc.rpt -verbose 1

set violations 0
if {[file exists $out_dir/reports/11_slew_drc.rpt]} {
  set channel [open $out_dir/reports/11_slew_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}

save_stage 11_slew

extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $out_dir/11_slew.spef
read_extraction $out_dir/11_slew.spef
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/11_slew_after.rpt
set figures [report_stage_timing 11_slew]
dict set figures before_wns_ps  [dict get $before wns_ps]
dict set figures before_hold_ps [dict get $before hold_ps]
dict set figures router_violations $violations
write_figures 11_slew $figures
