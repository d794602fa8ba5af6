# -----------------------------------------------------------------------------
# partition_settings_l4.tcl    Layout settings of the four-lane lsdm_part
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] partition_settings.tcl]

# The outline follows from the synthesized area at the same utilization and
# shape, and the ports, macros and grid are those of three lanes.
