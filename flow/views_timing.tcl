# -----------------------------------------------------------------------------
# views_timing.tcl    Netlist, SPEF and constraints of a view, one corner
# -----------------------------------------------------------------------------

set_thread_count $::env(LAYOUT_THREADS)
set level $::env(VIEW_LEVEL)

# The LEFs give the cells their classes, which the constraints' helper
# reads to leave macros out of the clock's mean arrival.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
if {![link_design -no_black_boxes $level]} {
  error "Views: $level did not link from its netlist"
}
read_spef $::env(VIEW_SPEF)

# Warnings between these two lines fail the check, unmatched objects first.
set ::clock_tree_built 1
puts "Views: constraints begin"
read_sdc $::env(VIEW_SDC)
puts "Views: constraints end"
set_propagated_clock [all_clocks]

# =============================================================================
# Figures
# =============================================================================

proc worst {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set channel [open $::env(VIEW_FIGURES) w]
foreach {side label} {max setup min hold} {
  puts $channel "${label}_wns [format %.2f [expr {1e12 * [sta::worst_slack_cmd $side]}]]"
  puts $channel "${label}_tns [format %.2f [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]"
  puts $channel "${label}_inputs [worst [find_timing_paths -from [all_inputs] -path_delay $side -sort_by_slack]]"
  puts $channel "${label}_outputs [worst [find_timing_paths -to [all_outputs] -path_delay $side -sort_by_slack]]"
}
close $channel
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
