# -----------------------------------------------------------------------------
# lsdm_top.func.sdc    Top constraints, functional mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF. Only ports and leaf pins are named, because
# sign-off reads the layout flat.

# =============================================================================
# Clocks
# =============================================================================

create_clock -name dsp_clk -period 941  [get_ports dsp_clk]
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {dsp_clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {dsp_clk reg_clk}]

# Clock transition at every tree pin
set_max_transition -clock_path 75 [get_clocks {dsp_clk reg_clk}]

# =============================================================================
# Mode
# =============================================================================

# Shift is timed in its own mode, so the functional mode holds the scan enable
# low and times no path through the scan inputs of the flops.
set_case_analysis 0 [get_ports scan_en]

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

# The neighbours drive each input through a mid-size buffer, and each output
# sees a neighbour's buffer pin and about 20 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Port budgets on dsp_clk
# =============================================================================

source /opt/signoff/sdc.tcl
set dsp_edge [at_mean_arrival dsp_clk]

# Input stream, west edge
set_input_delay  {*}$dsp_edge -max 380 [get_ports {fec_data fec_valid}]
set_input_delay  {*}$dsp_edge -min 0   [get_ports {fec_data fec_valid}]
set_output_delay {*}$dsp_edge -max 380 [get_ports fec_ready]
set_output_delay {*}$dsp_edge -min 0   [get_ports fec_ready]

# Amplitude stream, east edge
set_output_delay {*}$dsp_edge -max 470 [get_ports {map_data map_valid}]
set_output_delay {*}$dsp_edge -min 0   [get_ports {map_data map_valid}]
set_input_delay  {*}$dsp_edge -max 470 [get_ports map_ready]
set_input_delay  {*}$dsp_edge -min 0   [get_ports map_ready]

# Scan chains 0 to 98, south edge
set dsp_scan_inputs  {}
set dsp_scan_outputs {}
for {set chain 0} {$chain < 99} {incr chain} {
  lappend dsp_scan_inputs  "scan_in\[$chain\]"
  lappend dsp_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$dsp_edge -max 200 [get_ports $dsp_scan_inputs]
set_input_delay  {*}$dsp_edge -min 0   [get_ports $dsp_scan_inputs]
set_output_delay {*}$dsp_edge -max 200 [get_ports $dsp_scan_outputs]
set_output_delay {*}$dsp_edge -min 0   [get_ports $dsp_scan_outputs]

# =============================================================================
# Port budgets on reg_clk
# =============================================================================

set reg_edge [at_mean_arrival reg_clk]

# Register port, south edge
set register_inputs  [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay  {*}$reg_edge -max 3600 $register_inputs
set_input_delay  {*}$reg_edge -min 0    $register_inputs
set_output_delay {*}$reg_edge -max 3600 $register_outputs
set_output_delay {*}$reg_edge -min 0    $register_outputs

# Scan chain 99, south edge
set_input_delay  {*}$reg_edge -max 3600 [get_ports {scan_in[99]}]
set_input_delay  {*}$reg_edge -min 0    [get_ports {scan_in[99]}]
set_output_delay {*}$reg_edge -max 3600 [get_ports {scan_out[99]}]
set_output_delay {*}$reg_edge -min 0    [get_ports {scan_out[99]}]

# =============================================================================
# Resets
# =============================================================================

# Both resets are asynchronous at the pins and enter two-stage synchronizers
# in each domain. The wire to the first stage is bounded by one dsp_clk
# period, and hold does not apply to an asynchronous pin.
set_max_delay -ignore_clock_latency -from [get_ports {dsp_rst_n reg_rst_n}] 941
set_false_path -hold -from [get_ports {dsp_rst_n reg_rst_n}]

# =============================================================================
# Crossings between dsp_clk and reg_clk
# =============================================================================

# The register request and acknowledge pass two-stage synchronizers, and the
# data beside them is held until the synchronized handshake samples it. The
# paths between the clocks are bounded by one dsp_clk period, and hold does
# not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks dsp_clk] 941
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks reg_clk] 941
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks reg_clk]
