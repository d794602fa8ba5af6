# -----------------------------------------------------------------------------
# report_paths.tcl    Worst setup paths of a netlist or stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The synthesized netlist is timed with ideal clocks and no wires, a stage
# database with its placement estimates.
if {[info exists ::env(LAYOUT_REPORT_STAGE)]} {
  read_stage $::env(LAYOUT_REPORT_STAGE)
} else {
  read_netlist
}
read_constraints

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(LAYOUT_REPORT)
report_worst_slack -max -digits 1
