# --------------------------------------------------------------------------
# repl_walker_eco.toml
# Sign-off configuration of the ECO revision of repl_walker
# --------------------------------------------------------------------------

include = "signoff/repl_walker.limits.toml"
design  = "designs/repl_walker_eco.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The walker's own bench: the base rules seen only at its ports (a miss and
# a hit pushed into the table clear), and a STATUS clear lined up with a
# drop, whose outcome the top's ring crossing hides from the top's bench.
# cfg_reset sends configuration requests into the start of each reset.
[[extra_bench]]
top       = "walker_tb"
files     = ["model/p2mp_model_pkg.sv", "tb/p2mp_tb_pkg.sv", "tb/walker_checks.sv", "tb/walker_tb.sv"]
plusargs  = ["+test=ports", "+test=drop_clear +revision=eco", "+test=clear_hit +revision=eco",
             "+test=cfg_reset +revision=eco"]
inc       = ["tb"]
timescale = "1ns/1ps"

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------

[[coverage.exclude]]
module = "error_log"
text   = ["assign limit_step = limit_sum[16] ? 16'hFFFF : limit_sum[15:0];"]
reason = "LIMIT_ERRORS saturates only after 65,535 walks of 2,048 reads (about 134 million cycles), far beyond a bench run."

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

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

[[mode]]
name = "func"
sdc  = ["constraints/repl_walker.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/repl_walker.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan flip-flops are swapped in after the floorplan and stitched after global placement, so synthesis has no chains."

# --------------------------------------------------------------------------
# ECO on the base routed database
# --------------------------------------------------------------------------

[files]
synth = "build/repl_walker_eco/synth.v"
def   = "build/repl_walker_eco/6_final.def"
gds   = "build/repl_walker_eco/6_final.gds"

[frozen]
start  = "build/repl_walker/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_error_log.unprotected_drop$_DFF_P_"]
reason = "The sticky status flip-flop is the one register that the ECO adds. It is a new sink on an existing leaf of ungated clk, so the clock tree gains it and nothing else."

[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 200

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------

# The base revision's rule put back into the ECO copy of the RTL: the copy
# of an unprotected failed node goes to its failed link. The bench of the
# ECO revision must fail on it.
[[fault]]
patch = "tests/cases/faults/eco_base_drop_rule.patch"
fails = "bench"
