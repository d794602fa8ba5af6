# -----------------------------------------------------------------------------
# top_settings.tcl    Layout settings of lsdm_top
# -----------------------------------------------------------------------------

# =============================================================================
# Floorplan
# =============================================================================

set site                   asap7sc7p5t
set partition_master       lsdm_part
set partition_columns      4
set partition_step_x       0.432             ;# site, M3 and M5 pitches
set partition_step_y       2.16              ;# row and M4 pitches
set channel_width          12.0              ;# at most, between partitions of a row
set spine_height           51.84             ;# horizontal tracks for about 1,200 spine wires
set spine_utilization      0.45              ;# at most, for the top's own cells
set spine_edge_band        5.4               ;# free of cells along each long edge
set core_margin            2.16
set south_margin           6.48              ;# room for the south pins to reach the channel
set partition_halo         1.08
set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25
set row_min_width          14.0              ;# narrower rows would get no tap
set entry_rows             8                 ;# at the foot of the middle channel
set tie_low_cell           TIELOx1_ASAP7_75t_R
set tie_low_pin            L
set withdrawn_shape        256x64
set macro_orientations     {R0 MX}

# =============================================================================
# Pins
# =============================================================================

set pin_layers_vertical    {M5 M3}
set pin_layers_horizontal  {M4 M6}
set pin_min_distance       2                 ;# tracks
set pin_south_spread       24.0              ;# each side of the middle channel
set scan_pin_spread        8.0               ;# each side of a partition's scan pins
set west_ports             {fec_*}
set east_ports             {map_*}
set south_ports            {reg_* dsp_clk reg_clk dsp_rst_n reg_rst_n scan_*}

# =============================================================================
# Scan
# =============================================================================

set scan_swap              {DFFHQNx SDFHx}
set scan_tie_group         16                ;# flops sharing one tie-low cell

# =============================================================================
# Routing
# =============================================================================

set min_routing_layer      M2
set max_routing_layer      M7
set min_clock_layer        M4

# Every third M7 track over the whole outline belongs to the chip's buses.
set reserved_layer         M7
set reserved_period        3
set reserved_phase         0
set reserved_width         0.002             ;# obstruction on the track centre line

# =============================================================================
# Power grid
# =============================================================================

set supply_pin_layer       M9
set rail_width             0.018
set strap_m5               {0.12 0.072 5.4 0.300} ;# width spacing pitch offset
set strap_m6               {0.288 0.096 5.4 0.513}
set strap_m7_pitch         28                ;# in reserved periods
set strap_m8               {0.8 0.8 5.4 4.0}
set strap_m9               {1.6 1.6 21.6 4.0}

# =============================================================================
# Placement
# =============================================================================

set place_density          0.55
set slvt_pattern           *_ASAP7_75t_SL
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
