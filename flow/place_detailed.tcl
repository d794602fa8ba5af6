# -----------------------------------------------------------------------------
# place_detailed.tcl    Design repair, legal placement and figures
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_global_place
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

run_hook place_detailed

# Slew, load and fanout
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement

save_stage 5_placed

# =============================================================================
# Figures
# =============================================================================

# Timing with ideal clocks at the loaded corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 \
  > $out_dir/reports/5_placed_setup.rpt
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]

# Utilization as sign-off counts it: cells, taps and macros over the core
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Overflow that the global router leaves, as an estimate of congestion
set congestion_file $out_dir/reports/5_placed_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set overflow 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  foreach {match count} [regexp -all -inline {congestion:([0-9]+)} [read $channel]] {
    incr overflow $count
  }
  close $channel
}

set figures [open $out_dir/reports/5_placed.txt w]
foreach {name value} [list \
    wns_ps           [format %.1f $wns] \
    tns_ps           [format %.1f $tns] \
    overflow         $overflow \
    cells            $cells \
    cell_area_um2    [format %.1f $cell_area] \
    macro_area_um2   [format %.1f $macro_area] \
    core_area_um2    [format %.1f $core_area] \
    utilization_pct  [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    slvt_pct         [format %.2f [expr {100.0 * $slvt_cells / max($cells, 1)}]]] {
  puts $figures [format "%-18s %s" $name $value]
  puts [format "Placed: %-18s %s" $name $value]
}
close $figures
