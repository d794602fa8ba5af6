# -----------------------------------------------------------------------------
# top_settings_l4.tcl    Layout settings of the four-lane lsdm_top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] top_settings.tcl]

# =============================================================================
# Power grid
# =============================================================================

# The partitions draw about a quarter more current than at three lanes, so
# the M7 straps stand a quarter closer together.
set strap_m7_pitch         21                ;# in reserved periods

# =============================================================================
# Placement
# =============================================================================

# The south row's output words meet their spine multiplexers in the rows just
# above the spine's lower edge band. At 0.55 those cells stacked into two
# gcell rows, whose M4 ran one track over its capacity after the first repair.
set place_density          0.45
