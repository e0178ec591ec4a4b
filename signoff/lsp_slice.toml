# --------------------------------------------------------------------------
# lsp_slice.toml
# Sign-off configuration of lsp_slice
# --------------------------------------------------------------------------

include = "signoff/lsp_slice.limits.toml"
design  = "designs/lsp_slice.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Slice bench
# --------------------------------------------------------------------------

# The slice's rst_n is a synchronous input, and the ingress port's behavior
# in reset is seen only at the slice's own ports, which the top-level bench
# may not reach. cfg_reset does the same for the configuration port.
[[extra_bench]]
top       = "slice_tb"
files     = ["model/p2mp_model_pkg.sv", "tb/p2mp_tb_pkg.sv", "tb/slice_tb.sv"]
plusargs  = ["+test=reset", "+test=cfg_reset"]
inc       = ["tb"]
timescale = "1ns/1ps"

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# in_valid and in_desc come from top ports without a register, so they get
# the top's 530 ps budget plus its own path, and in_ready drives ing*_ready.
# They stand ahead of the general entries, since the first match binds.
[[timing.port]]
name     = ["in_valid", "in_desc*"]
modes    = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name      = ["in_ready"]
modes     = ["func"]
output_ns = [0.0, 0.600]

# Flip-flop to flip-flop boundaries give the driving level 40% of the
# period, so an input keeps 470 ps and an output 706 ps of the receiver's
# 60%. Scan ends take the top's scan port budget. Drivers and loads are the
# top's port values.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.706]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

[files]
synth = "build/lsp_slice/synth.v"
def   = "build/lsp_slice/6_final.def"
gds   = "build/lsp_slice/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lsp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsp_slice.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan flip-flops are swapped in after the floorplan and stitched after global placement, so synthesis has no chains."

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "The slice holds no synchronizer for test_mode to bypass, so the port reaches no cell; it keeps the test interface of both partitions alike."
