# -----------------------------------------------------------------------------
# partition_route_settings.tcl    Scan, clock tree and routing of lsdm_part
# -----------------------------------------------------------------------------

# =============================================================================
# Scan
# =============================================================================

set scan_chain_base        0
set scan_chain_clocks      [lrepeat 12 dsp_clk]   ;# one clock port per chain
set scan_chain_max         1500
set scan_band              5.4               ;# um, height of a snake band
set scan_sync_module       lsdm_sync         ;# first stage followed by its second
set scan_sync_boxes        {}

# =============================================================================
# Clock tree
# =============================================================================

set clock_wire_layer       M5
set clock_max_skew         25                ;# ps
set clock_buffers          {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer      BUFx16f_ASAP7_75t_R
set clock_held_pins        {fakeram7_256x32/clk fakeram7_128x64/clk}
set clock_macro_buffer     BUFx12_ASAP7_75t_R
set clock_entry_distance   50                ;# um, pin to root at most
set clock_trunk_width      1                 ;# the tree's own rule only

# =============================================================================
# Repair
# =============================================================================

set setup_margin           10                ;# ps
set hold_margin            10                ;# ps, against flat timing at the top

# =============================================================================
# Routing and fill
# =============================================================================

set global_route_adjustment {M2 0.45 M3 0.3 M4 0.2 M5 0.15 M6 0.15}
set congestion_rounds      100
set decap_cells            {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* \
                            DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}   ;# every flavour
set filler_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
