# =============================================================================
# lsdm_part_l4.limits.toml   Four-lane partition limits
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 45000                        # twice the planned 22,500 cells of a four-lane partition

[limits]
ir_drop_pct = 0.8                    # partition share of the 3% static drop per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram7_128x64 = 1.5 }

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["dsp_clk"]
modes          = ["func"]
period_ns      = 0.941               # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]      # hold, setup

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"              # 149.47 x 138.24 um at 53% starting utilization
max    = 20700.0
