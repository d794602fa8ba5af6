# -----------------------------------------------------------------------------
# lsdm_top.shift.sdc    Top constraints, scan shift mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF. Only ports and leaf pins are named, because
# sign-off reads the layout flat.

# =============================================================================
# Clocks
# =============================================================================

create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {dsp_clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {dsp_clk reg_clk}]

# Clock transition at every tree pin
set_max_transition -clock_path 75 [get_clocks {dsp_clk reg_clk}]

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

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Port budgets on dsp_clk
# =============================================================================

# The tester side takes 4 ns of the 10 ns shift period outside each pin.
source /opt/signoff/sdc.tcl
set dsp_edge [at_mean_arrival dsp_clk]

# Scan chains 0 to 98, south edge
set dsp_scan_inputs  {}
set dsp_scan_outputs {}
for {set chain 0} {$chain < 99} {incr chain} {
  lappend dsp_scan_inputs  "scan_in\[$chain\]"
  lappend dsp_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$dsp_edge -max 4000 [get_ports $dsp_scan_inputs]
set_input_delay  {*}$dsp_edge -min 0    [get_ports $dsp_scan_inputs]
set_output_delay {*}$dsp_edge -max 4000 [get_ports $dsp_scan_outputs]
set_output_delay {*}$dsp_edge -min 0    [get_ports $dsp_scan_outputs]

# Input stream, west edge
set_input_delay  {*}$dsp_edge -max 4000 [get_ports {fec_data fec_valid}]
set_input_delay  {*}$dsp_edge -min 0    [get_ports {fec_data fec_valid}]
set_output_delay {*}$dsp_edge -max 4000 [get_ports fec_ready]
set_output_delay {*}$dsp_edge -min 0    [get_ports fec_ready]

# Amplitude stream, east edge
set_output_delay {*}$dsp_edge -max 4000 [get_ports {map_data map_valid}]
set_output_delay {*}$dsp_edge -min 0    [get_ports {map_data map_valid}]
set_input_delay  {*}$dsp_edge -max 4000 [get_ports map_ready]
set_input_delay  {*}$dsp_edge -min 0    [get_ports map_ready]

# =============================================================================
# Port budgets on reg_clk
# =============================================================================

set reg_edge [at_mean_arrival reg_clk]

# Scan chain 99, south edge
set_input_delay  {*}$reg_edge -max 4000 [get_ports {scan_in[99]}]
set_input_delay  {*}$reg_edge -min 0    [get_ports {scan_in[99]}]
set_output_delay {*}$reg_edge -max 4000 [get_ports {scan_out[99]}]
set_output_delay {*}$reg_edge -min 0    [get_ports {scan_out[99]}]

# Register port, south edge
set register_inputs  [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay  {*}$reg_edge -max 4000 $register_inputs
set_input_delay  {*}$reg_edge -min 0    $register_inputs
set_output_delay {*}$reg_edge -max 4000 $register_outputs
set_output_delay {*}$reg_edge -min 0    $register_outputs

# =============================================================================
# Resets
# =============================================================================

# Both resets are asynchronous at the pins and enter two-stage synchronizers
# in each domain. The wire to the first stage is bounded by one dsp_clk
# period of the functional mode, and hold does not apply to an asynchronous
# pin.
set_max_delay -ignore_clock_latency -from [get_ports {dsp_rst_n reg_rst_n}] 941
set_false_path -hold -from [get_ports {dsp_rst_n reg_rst_n}]

# =============================================================================
# Crossings between dsp_clk and reg_clk
# =============================================================================

# The two shift clocks come from separate pins and keep no phase. Paths
# between them are bounded as in the functional mode, and hold does not
# apply between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks dsp_clk] 941
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks reg_clk] 941
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks reg_clk]
