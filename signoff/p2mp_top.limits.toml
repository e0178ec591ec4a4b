# --------------------------------------------------------------------------
# p2mp_top.limits.toml
# Top-level limits of the specification
# --------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 12500   # twice the synthesized count at RTL freeze

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name     = ["ing*_valid", "ing*_desc*"]
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = ["ing*_ready"]
modes     = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name     = ["fail_map*"]
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name      = ["egr_valid", "egr_desc*"]
modes     = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name     = ["egr_ready"]
modes    = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_walk_reads_per_cycle"
min    = 0.995

[[goal]]
figure = "bench_slice_lookups_per_cycle"
min    = 0.995

[[goal]]
figure = "bench_first_copy_latency_cycles"
max    = 11

# Outline fixed at RTL freeze: 308.88 x 261.36 um (80,728.9 um2), from
# the partitions at 56% utilization; bounds 0.1% either side.
[[goal]]
figure = "die_area_um2"
min    = 80648.1
max    = 80809.6
