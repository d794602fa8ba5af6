# -----------------------------------------------------------------------------
# views.tcl    Timing view of the routed block at one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

set corner $::env(LAYOUT_CORNERS)
read_stage final

# The timing model would count the ports' driving cell into every arc, so
# the view is written from a copy of the constraints without it.
set channel [open $::env(LAYOUT_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set view_sdc $out_dir/views.$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel

read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
source $::env(LAYOUT_RC)
set_propagated_clock [all_clocks]
free_scan_enable

report_checks -path_delay max -digits 1
write_timing_model -library_name $::env(LAYOUT_TOP)_$corner -cell_name $::env(LAYOUT_TOP) \
  $out_dir/$::env(LAYOUT_TOP).$corner.lib
