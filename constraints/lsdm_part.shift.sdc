# -----------------------------------------------------------------------------
# lsdm_part.shift.sdc    Partition constraints, scan shift mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF

# =============================================================================
# Clock
# =============================================================================

create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
set_clock_uncertainty -setup 28 [get_clocks dsp_clk]
set_clock_uncertainty -hold  8  [get_clocks dsp_clk]

# Clock transition at every tree pin
set_max_transition -clock_path 75 [get_clocks dsp_clk]

# =============================================================================
# Mode
# =============================================================================

# Shift mode holds the scan enable high, so every flop loads its scan input
# and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry twice the margin.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Port budgets on dsp_clk
# =============================================================================

# The top takes 4 ns of the 10 ns shift period outside each pin, as it does
# for its own scan ports, and hold is checked from the clock edge.
source /opt/signoff/sdc.tcl
set dsp_edge [at_mean_arrival dsp_clk]

# Scan chains
set_input_delay  {*}$dsp_edge -max 4000 [get_ports scan_in]
set_input_delay  {*}$dsp_edge -min 0    [get_ports scan_in]
set_output_delay {*}$dsp_edge -max 4000 [get_ports scan_out]
set_output_delay {*}$dsp_edge -min 0    [get_ports scan_out]

# Reset
set_input_delay {*}$dsp_edge -max 4000 [get_ports dsp_rst_n]
set_input_delay {*}$dsp_edge -min 0    [get_ports dsp_rst_n]

# Block bus
set block_inputs  [get_ports {blk_valid blk_first blk_last blk_mode blk_prefix blk_context blk_data}]
set block_outputs [get_ports {blk_word_credit blk_slot_credit blk_lookup blk_lookup_mode}]
set_input_delay  {*}$dsp_edge -max 4000 $block_inputs
set_input_delay  {*}$dsp_edge -min 0    $block_inputs
set_output_delay {*}$dsp_edge -max 4000 $block_outputs
set_output_delay {*}$dsp_edge -min 0    $block_outputs

# Output words
set_input_delay  {*}$dsp_edge -max 4000 [get_ports amp_credit]
set_input_delay  {*}$dsp_edge -min 0    [get_ports amp_credit]
set_output_delay {*}$dsp_edge -max 4000 [get_ports {amp_valid amp_data}]
set_output_delay {*}$dsp_edge -min 0    [get_ports {amp_valid amp_data}]

# Table access
set table_inputs  [get_ports {cfg_req cfg_write cfg_table cfg_addr cfg_wdata}]
set table_outputs [get_ports {cfg_done cfg_rdata cfg_busy cfg_parity}]
set_input_delay  {*}$dsp_edge -max 4000 $table_inputs
set_input_delay  {*}$dsp_edge -min 0    $table_inputs
set_output_delay {*}$dsp_edge -max 4000 $table_outputs
set_output_delay {*}$dsp_edge -min 0    $table_outputs
