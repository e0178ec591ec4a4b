# --------------------------------------------------------------------------
# lsp_slice.limits.toml
# Label slice limits of the specification
# --------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 10000   # twice the synthesized count at RTL freeze

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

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

# Outline fixed at RTL freeze: 70.524 x 179.28 um (12,643.5 um2), from
# each partition at 56% utilization; bounds 0.1% either side.
[[goal]]
figure = "die_area_um2"
min    = 12630.9
max    = 12656.2
