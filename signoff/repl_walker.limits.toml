# --------------------------------------------------------------------------
# repl_walker.limits.toml
# Replication walker limits of the specification
# --------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 8500    # twice the synthesized count at RTL freeze

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline fixed at RTL freeze: 202.392 x 58.32 um (11,803.5 um2), from
# each partition at 56% utilization; bounds 0.1% either side.
[[goal]]
figure = "die_area_um2"
min    = 11791.7
max    = 11815.3
