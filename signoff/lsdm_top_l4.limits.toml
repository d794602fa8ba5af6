# =============================================================================
# lsdm_top_l4.limits.toml   Four-lane block top limits
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 26000                        # twice the planned 13,000 cells of top logic

[limits]
ir_drop_pct = 2.2                    # top share of the 3% static drop per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["dsp_clk"]
modes          = ["func"]
period_ns      = 0.941               # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]      # hold, setup

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 8.0                 # 125 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["fec_data", "fec_valid", "fec_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["map_data", "map_valid", "map_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes     = ["func"]
input_ns  = [0.0, 3.6]               # against reg_clk
output_ns = [0.0, 3.6]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"              # 637.20 x 336.96 um, eight four-lane partitions around the spine
max    = 214800.0

# -----------------------------------------------------------------------------
# Throughput
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_amps_per_cycle"      # 32 amplitudes a cycle at the block output
min    = 32.0

[[goal]]
figure = "bench_lanes"               # four lanes a partition
min    = 4.0
max    = 4.0
