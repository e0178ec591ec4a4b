# --------------------------------------------------------------------------
# repl_walker.toml
# Sign-off configuration of repl_walker
# --------------------------------------------------------------------------

include = "signoff/repl_walker.limits.toml"
design  = "designs/repl_walker.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Walker bench
# --------------------------------------------------------------------------

# Write-response data and the table clear are seen only at the walker's own
# ports, which the top-level bench may not reach: ports pushes a miss into
# the clear, clear_hit a hit, which must walk the cleared table. cfg_reset
# sends configuration requests into the start of each reset.
[[extra_bench]]
top       = "walker_tb"
files     = ["model/p2mp_model_pkg.sv", "tb/p2mp_tb_pkg.sv", "tb/walker_checks.sv", "tb/walker_tb.sv"]
plusargs  = ["+test=ports", "+test=clear_hit", "+test=cfg_reset"]
inc       = ["tb"]
timescale = "1ns/1ps"

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------

[[coverage.exclude]]
module = "error_log"
text   = ["assign limit_step = limit_sum[16] ? 16'hFFFF : limit_sum[15:0];"]
reason = "LIMIT_ERRORS saturates only after 65,535 walks of 2,048 reads (about 134 million cycles), far beyond a bench run; PARITY_ERRORS has the same saturating adder and the saturate run drives it past 0xFFFF."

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

[files]
synth = "build/repl_walker/synth.v"
def   = "build/repl_walker/6_final.def"
gds   = "build/repl_walker/6_final.gds"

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
# Planted faults
# --------------------------------------------------------------------------

# R1, no kept last flag at a bypass
[[fault]]
patch = "tests/cases/faults/r1_bypass_last_flag.patch"
fails = "bench:run/test=bypass"

# R2, one-cycle stall on the node's bank
[[fault]]
patch = "tests/cases/faults/r2_collide_one_cycle_stall.patch"
fails = "bench:run/test=collide"

# S4, bypass reads counted toward the limit
[[fault]]
patch = "tests/cases/faults/s4_limit_counts_bypass.patch"
fails = "bench:run/test=limit"
