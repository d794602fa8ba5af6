# -----------------------------------------------------------------------------
# partition_route_settings_l4.tcl    Scan and routing of the four-lane lsdm_part
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] partition_route_settings.tcl]

# =============================================================================
# Scan
# =============================================================================

# Eleven chains of about 1,400 flops. The twelfth chain of three lanes goes to
# the top.
set scan_chain_clocks      [lrepeat 11 dsp_clk]
