# -----------------------------------------------------------------------------
# eco_final.tcl    Fill, checks and the final database of the ECO
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_ROUTE_SETTINGS)

read_stage 11_patch
read_tree_constraints

# The gaps left around the new cells take decap first, as in 1.0. The new
# fill is named apart from the 1.0 fill, which stays where it was.
filler_placement -prefix FILLER_ECO_ [concat $decap_cells $filler_cells]
global_connect
check_placement

# =============================================================================
# Checks
# =============================================================================

drt::check_drc -output_file $out_dir/reports/final_drc.rpt
set channel [open $out_dir/reports/final_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel

save_stage final
write_verilog -remove_cells [concat $filler_cells $decap_cells $tap_cell] $out_dir/final.v

extract_parasitics -ext_model_file $::env(LAYOUT_RCX)
write_spef $out_dir/final.spef
read_extraction $out_dir/final.spef
report_clock_skew -digits 1
set figures [report_stage_timing final]
dict set figures router_violations $violations
write_figures final $figures
