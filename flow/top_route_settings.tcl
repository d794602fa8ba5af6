# -----------------------------------------------------------------------------
# top_route_settings.tcl    Scan, clock tree and routing of lsdm_top
# -----------------------------------------------------------------------------

# =============================================================================
# Scan
# =============================================================================

set scan_chain_base        96
set scan_chain_clocks      {dsp_clk dsp_clk dsp_clk reg_clk}
set scan_chain_max         1500
set scan_band              5.4               ;# um, height of a snake band
set scan_sync_module       lsdm_sync         ;# first stage followed by its second
set scan_sync_boxes        lsdm_part         ;# chained in its own layout

# =============================================================================
# Clock tree
# =============================================================================

set clock_wire_layer       M5
set clock_max_skew         25                ;# ps
set clock_buffers          {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer      BUFx16f_ASAP7_75t_R
set clock_held_pins        {}
set clock_macro_buffer     BUFx12_ASAP7_75t_R
set clock_entry_distance   50                ;# um, pin to root at most
set clock_trunk_width      2                 ;# the root net up the middle channel

# =============================================================================
# Repair
# =============================================================================

set setup_margin           10                ;# ps
set hold_margin            10                ;# ps

# =============================================================================
# Routing and fill
# =============================================================================

# The spine's cells cover about a ninth of it, so M2 and M4 keep less room
# for pin access than in the partition.
set global_route_adjustment {M2 0.3 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set congestion_rounds      100
set decap_cells            {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* \
                            DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}   ;# every flavour
set filler_cells           {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
