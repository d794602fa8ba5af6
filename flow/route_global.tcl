# -----------------------------------------------------------------------------
# route_global.tcl    Global route, repair on its wires, decap
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage 7_cts
read_tree_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# Route and repair
# =============================================================================

# The first route may overflow, since repair is timed on its wires and the
# route that detailed routing follows is made again after the repair.
set congestion $out_dir/reports/8_grt_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
set before [report_stage_timing 8_grt_first]

repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

# =============================================================================
# Decap
# =============================================================================

# Decap cells carry M1 inside, so they go into the gaps before detailed
# routing, with fillers in the gaps too narrow for them.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

# =============================================================================
# Final global route
# =============================================================================

# This route must end with no gcell edge over its adjusted capacity, or
# detailed routing is not started. The router writes the report only when
# some edge is over, and the database is kept for the congestion map. The
# router works on overflow for its full number of rounds rather than ending
# early.
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose \
  -congestion_iterations $congestion_rounds
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$overflow > 0} {
  save_stage 8_grt_overflow
  error "Global route: $overflow gcell edges over capacity, see $congestion and 8_grt_overflow.odb"
}

estimate_parasitics -global_routing
report_clock_skew -digits 1
set figures [report_stage_timing 8_grt]
dict set figures first_wns_ps  [dict get $before wns_ps]
dict set figures first_hold_ps [dict get $before hold_ps]
dict set figures overflow $overflow
save_stage 8_grt
write_figures 8_grt $figures
