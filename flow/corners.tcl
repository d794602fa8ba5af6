# -----------------------------------------------------------------------------
# corners.tcl    Timing corners of the layout stages after placement
# -----------------------------------------------------------------------------

# Each corner named in LAYOUT_CORNERS reads its own cell and macro Liberty.
# The stage environment leaves LAYOUT_LIBERTY empty, since corners must be
# defined before the first library is read.
set corners $::env(LAYOUT_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LAYOUT_LIBERTY_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LAYOUT_LIBERTY_[string toupper $corners]) {
    read_liberty $lib
  }
}

# One extraction, read for each corner, since a file read once for both left
# the fast corner's hold a few ps from sign-off's
proc read_extraction {spef} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Constraints after the clock tree: port budgets against the mean arrival
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  free_scan_enable
}

# The scan enable is left free in the layout, so that shift paths get hold
# repair and the enable gets a buffer tree. Sign-off holds it in each mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc report_stage_timing {name} {
  set figures [dict create]
  dict set figures wns_ps  [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
  dict set figures tns_ps  [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  dict set figures hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]
  report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} \
    > $::out_dir/reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 \
    > $::out_dir/reports/${name}_hold.rpt
  return $figures
}

# Figures of a stage, one per line, in the report and the log
proc write_figures {name figures} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
  dict set figures cells $cells
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures elapsed_s [expr {[clock seconds] - $::stage_start}]
  set channel [open $::out_dir/reports/$name.txt w]
  dict for {key value} $figures {
    puts $channel [format "%-18s %s" $key $value]
    puts [format "Stage %s: %-18s %s" $name $key $value]
  }
  close $channel
}

set stage_start [clock seconds]
