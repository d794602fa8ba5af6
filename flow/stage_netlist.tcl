# -----------------------------------------------------------------------------
# stage_netlist.tcl    Logical netlist of a layout stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(LAYOUT_NETLIST_STAGE)
read_stage $stage

# Tap cells carry no logic and have no Liberty function
write_verilog -remove_cells $tap_cell $out_dir/$stage.v
puts "Netlist: $out_dir/$stage.v"
