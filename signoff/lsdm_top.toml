# =============================================================================
# lsdm_top.toml    Top sign-off configuration
# =============================================================================

include = "signoff/lsdm_top.limits.toml"
design  = "design.json"

[vars]
build = "build"

[files]
synth = "$build/lsdm_top/synth.v"
def   = "$build/lsdm_top/final.def"
gds   = "$build/lsdm_top/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lsdm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsdm_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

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

[[macro]]
name = "lsdm_part"
lef  = "$build/lsdm_part/lsdm_part.lef"
gds  = "$build/lsdm_part/final.gds"
lib  = { slow = "$build/lsdm_part/lsdm_part.slow.lib", typical = "$build/lsdm_part/lsdm_part.typical.lib", fast = "$build/lsdm_part/lsdm_part.fast.lib" }

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and enter a two-stage synchronizer in their own domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_port.request*", "u_control.ack*"]
gated_by = ["u_reset.control_reset*", "u_reset.reg_reset*"]
reason   = "the four-phase request and acknowledge of the register port, each a level through lsdm_sync"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reset.control_reset*", "u_reset.reg_reset*"]
gated_by = ["u_reset.control_reset*", "u_reset.reg_reset*"]
reason   = "each domain sees the reset of the other through lsdm_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_*", "u_control.read_data*"]
reason = "the held access and the read data stay still while the synchronized request or acknowledge that loads them is up"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[31]"]
reason = "the block forms the parity bit of every table word itself and ignores bit 31 of a write (interface, section 2.2)"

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

# Register requests held through either reset, and the staged low word kept
[[extra_bench]]
top      = "lsdm_reg_reset_tb"
files    = ["tests/benches/lsdm_reg_reset_tb.sv"]
plusargs = ["+test=dsp_reset_held", "+test=reg_reset_held", "+test=staging", "+test=after_reset", "+test=cut_request"]

# -----------------------------------------------------------------------------
# Planted faults of the parity source register
# -----------------------------------------------------------------------------

# Each is a patch of the control unit that the bench must catch
[[fault]]
patch = "tests/faults/parity_source_rotated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/parity_source_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/parity_source_clear_wins.patch"
fails = "bench"
