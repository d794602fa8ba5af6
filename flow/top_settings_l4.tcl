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
