# -----------------------------------------------------------------------------
# partition_settings.tcl    Layout settings of lsdm_part
# -----------------------------------------------------------------------------

# =============================================================================
# Floorplan
# =============================================================================

set site                   asap7sc7p5t
set utilization            0.53
set aspect                 0.94              ;# core height over width, for a block of about 2:1
set core_margin            2.16
set outline_step_x         1.728
set outline_step_y         2.16
set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25
set tie_low_cell           TIELOx1_ASAP7_75t_R
set tie_low_pin            L

# Macros stand in two columns flush with the north corners, so every row
# beside them runs on across the lanes and keeps its taps.
set table_master           fakeram7_256x32   ;# composition banks and interval table
set reorder_master         fakeram7_128x64
set withdrawn_shape        256x64
set macro_orientations     {R0 MY}
set macro_halo_x           2.16              ;# pin side, for access and hold buffers
set macro_halo_y           1.08

# =============================================================================
# Pins
# =============================================================================

set pin_edge               bottom
set pin_layers             {M5}
set pin_length             0.084

# Port groups along the spine edge, west to east, as shares of its length
set pin_groups {
  {0.04 0.38 blk_*}
  {0.38 0.62 cfg_*}
  {0.62 0.70 dsp_clk dsp_rst_n scan_*}
  {0.70 0.96 amp_*}
}

# =============================================================================
# Scan
# =============================================================================

set scan_swap              {DFFHQNx SDFHx}
set scan_tie_group         16                ;# flops sharing one tie-low cell

# =============================================================================
# Power grid
# =============================================================================

set supply_pin_layer       M6
set rail_width             0.018
set strap_m5               {0.12 0.072 5.4 0.300} ;# width spacing pitch offset
set strap_m6               {0.288 0.096 5.4 0.513}
set macro_grid_halo        {2.16 1.08}       ;# within the row cut

# =============================================================================
# Routing
# =============================================================================

set min_routing_layer      M2
set max_routing_layer      M6
set min_clock_layer        M4

# =============================================================================
# Placement
# =============================================================================

set place_density          0.62
set slvt_pattern           *_ASAP7_75t_SL
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
