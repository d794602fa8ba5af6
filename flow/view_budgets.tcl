# -----------------------------------------------------------------------------
# view_budgets.tcl    Clock arrivals behind the port budgets, one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage final
read_spef $out_dir/final.spef

# The mode's constraints as sign-off reads them, with the scan enable held
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_VIEW_SDC)
source $::env(LAYOUT_RC)
set_propagated_clock [all_clocks]

# =============================================================================
# Reference registers
# =============================================================================

# The helper of the constraints picks the register nearest the mean arrival
# again, and its early and late rising arrivals are written in ps.
set channel [open $::env(LAYOUT_VIEW_BUDGETS).tmp w]
puts $channel "# clock  reference register  early ps  late ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "Budgets: no reference register for $name"
  }
  set pin [lindex $words [expr {$index + 1}]]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
    error "Budgets: no rising arrival of $name at [get_full_name $pin]: $text"
  }
  puts $channel "$name [get_full_name $pin] $early $late"
  puts "Budgets: $name [get_full_name $pin] early $early late $late"
}
close $channel
file rename -force $::env(LAYOUT_VIEW_BUDGETS).tmp $::env(LAYOUT_VIEW_BUDGETS)
