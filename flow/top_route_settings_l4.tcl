# -----------------------------------------------------------------------------
# top_route_settings_l4.tcl    Scan and routing of the four-lane lsdm_top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] top_route_settings.tcl]

# =============================================================================
# Scan
# =============================================================================

# Eleven dsp_clk chains of about 410 flops after the 88 partition chains,
# and the reg_clk chain last
set scan_chain_base        88
set scan_chain_clocks      [concat [lrepeat 11 dsp_clk] reg_clk]

# =============================================================================
# Repair
# =============================================================================

# The sign-off's extraction gave the longest scan output net 331 ps at SS
# where the layout's gave 278 ps, about a fifth more, so the slew stage
# repairs every net within 20% of its limit.
set slew_margin            20                ;# percent
