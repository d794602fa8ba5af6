# -----------------------------------------------------------------------------
# final.tcl    Filler, checks and the final database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

# The derivative's top has a slew repair stage after the hold ECO
set previous_stage 10_eco
if {[info exists ::env(LAYOUT_FINAL_FROM)]} {
  set previous_stage $::env(LAYOUT_FINAL_FROM)
}
read_stage $previous_stage
read_tree_constraints

filler_placement $filler_cells
global_connect
check_placement

# =============================================================================
# Checks
# =============================================================================

drt::check_drc -output_file $out_dir/reports/final_drc.rpt
set channel [open $out_dir/reports/final_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog -remove_cells [concat $filler_cells $decap_cells $tap_cell] $out_dir/final.v

extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $out_dir/final.spef
read_extraction $out_dir/final.spef
report_clock_skew -digits 1
set figures [report_stage_timing final]
dict set figures router_violations $violations
write_figures final $figures
