# =============================================================================
# lsdm_part.toml    Partition sign-off configuration
# =============================================================================

include = "signoff/lsdm_part.limits.toml"
design  = "designs/lsdm_part.json"

[vars]
build = "build"

[files]
synth = "$build/lsdm_part/synth.v"
def   = "$build/lsdm_part/final.def"
gds   = "$build/lsdm_part/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lsdm_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsdm_part.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port is registered inside, and the spine takes 500 ps of the period
# outside each pin.
[[timing.port]]
name      = ["dsp_rst_n", "blk_*", "amp_*", "cfg_*", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The bench's own model of the 256x32 SRAM carries its table bit flip
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains, and the RTL ties the scan outputs low"

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

# The top uses blk_lookup_mode only with the blk_lookup pulse, so only a bench
# of the partition's own ports sees it hold between lookups.
[[extra_bench]]
top      = "lsdm_part_lookup_tb"
files    = ["tb/lsdm_part_lookup_tb.sv"]
plusargs = ["+test=lookup_mode"]

# The top never lets an interval write meet a step read, but the port allows it
[[extra_bench]]
top      = "lsdm_part_interval_tb"
files    = ["tests/benches/lsdm_part_interval_tb.sv"]
plusargs = ["+test=interval_write"]
