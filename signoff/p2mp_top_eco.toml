# --------------------------------------------------------------------------
# p2mp_top_eco.toml
# Sign-off configuration of the ECO revision of p2mp_top
# --------------------------------------------------------------------------

include = ["signoff/p2mp_top.limits.toml", "signoff/p2mp_top.coverage.toml"]
design  = "designs/p2mp_top_eco.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/p2mp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/p2mp_top.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets beside the locked ones
# --------------------------------------------------------------------------

# Every port is driven and loaded as the specification's top ports are.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan inputs take the boundary split in functional mode. Scan outputs are
# sampled only in shift mode, so in functional mode they keep a bound of
# the period less 100 ps.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.100]

# In shift mode every port has 3 ns.
[[timing.port]]
name      = ["ing*", "egr_*", "fail_map*", "ring_in_*", "ring_out_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The top is fed from a bump grid on M9. Each rail has a bump on every
# other M9 strap, 43.2 um apart along x and y, with the rails interleaved,
# and each bump feeds five points over 16 um of its strap. The M9 straps
# stand at 7.52 um (VDD) and 4.32 um (VSS) plus multiples of 21.6 um, as
# flow/p2mp_top/pdn.tcl lays them.
[power]
# The workload run with its tables loaded at the signed-off ring period;
# the bench's own workload run loads them at 2.9 ns to stay short.
workload = "test=workload,revision=eco +ring_period_ns=10"
sources.VDD = [
  ["M9", 7.52, 13.6], ["M9", 7.52, 17.6], ["M9", 7.52, 21.6], ["M9", 7.52, 25.6], ["M9", 7.52, 29.6],
  ["M9", 7.52, 56.8], ["M9", 7.52, 60.8], ["M9", 7.52, 64.8], ["M9", 7.52, 68.8], ["M9", 7.52, 72.8],
  ["M9", 7.52, 100.0], ["M9", 7.52, 104.0], ["M9", 7.52, 108.0], ["M9", 7.52, 112.0], ["M9", 7.52, 116.0],
  ["M9", 7.52, 143.2], ["M9", 7.52, 147.2], ["M9", 7.52, 151.2], ["M9", 7.52, 155.2], ["M9", 7.52, 159.2],
  ["M9", 7.52, 186.4], ["M9", 7.52, 190.4], ["M9", 7.52, 194.4], ["M9", 7.52, 198.4], ["M9", 7.52, 202.4],
  ["M9", 7.52, 229.6], ["M9", 7.52, 233.6], ["M9", 7.52, 237.6], ["M9", 7.52, 241.6], ["M9", 7.52, 245.6],
  ["M9", 50.72, 13.6], ["M9", 50.72, 17.6], ["M9", 50.72, 21.6], ["M9", 50.72, 25.6], ["M9", 50.72, 29.6],
  ["M9", 50.72, 56.8], ["M9", 50.72, 60.8], ["M9", 50.72, 64.8], ["M9", 50.72, 68.8], ["M9", 50.72, 72.8],
  ["M9", 50.72, 100.0], ["M9", 50.72, 104.0], ["M9", 50.72, 108.0], ["M9", 50.72, 112.0], ["M9", 50.72, 116.0],
  ["M9", 50.72, 143.2], ["M9", 50.72, 147.2], ["M9", 50.72, 151.2], ["M9", 50.72, 155.2], ["M9", 50.72, 159.2],
  ["M9", 50.72, 186.4], ["M9", 50.72, 190.4], ["M9", 50.72, 194.4], ["M9", 50.72, 198.4], ["M9", 50.72, 202.4],
  ["M9", 50.72, 229.6], ["M9", 50.72, 233.6], ["M9", 50.72, 237.6], ["M9", 50.72, 241.6], ["M9", 50.72, 245.6],
  ["M9", 93.92, 13.6], ["M9", 93.92, 17.6], ["M9", 93.92, 21.6], ["M9", 93.92, 25.6], ["M9", 93.92, 29.6],
  ["M9", 93.92, 56.8], ["M9", 93.92, 60.8], ["M9", 93.92, 64.8], ["M9", 93.92, 68.8], ["M9", 93.92, 72.8],
  ["M9", 93.92, 100.0], ["M9", 93.92, 104.0], ["M9", 93.92, 108.0], ["M9", 93.92, 112.0], ["M9", 93.92, 116.0],
  ["M9", 93.92, 143.2], ["M9", 93.92, 147.2], ["M9", 93.92, 151.2], ["M9", 93.92, 155.2], ["M9", 93.92, 159.2],
  ["M9", 93.92, 186.4], ["M9", 93.92, 190.4], ["M9", 93.92, 194.4], ["M9", 93.92, 198.4], ["M9", 93.92, 202.4],
  ["M9", 93.92, 229.6], ["M9", 93.92, 233.6], ["M9", 93.92, 237.6], ["M9", 93.92, 241.6], ["M9", 93.92, 245.6],
  ["M9", 137.12, 13.6], ["M9", 137.12, 17.6], ["M9", 137.12, 21.6], ["M9", 137.12, 25.6], ["M9", 137.12, 29.6],
  ["M9", 137.12, 56.8], ["M9", 137.12, 60.8], ["M9", 137.12, 64.8], ["M9", 137.12, 68.8], ["M9", 137.12, 72.8],
  ["M9", 137.12, 100.0], ["M9", 137.12, 104.0], ["M9", 137.12, 108.0], ["M9", 137.12, 112.0], ["M9", 137.12, 116.0],
  ["M9", 137.12, 143.2], ["M9", 137.12, 147.2], ["M9", 137.12, 151.2], ["M9", 137.12, 155.2], ["M9", 137.12, 159.2],
  ["M9", 137.12, 186.4], ["M9", 137.12, 190.4], ["M9", 137.12, 194.4], ["M9", 137.12, 198.4], ["M9", 137.12, 202.4],
  ["M9", 137.12, 229.6], ["M9", 137.12, 233.6], ["M9", 137.12, 237.6], ["M9", 137.12, 241.6], ["M9", 137.12, 245.6],
  ["M9", 180.32, 13.6], ["M9", 180.32, 17.6], ["M9", 180.32, 21.6], ["M9", 180.32, 25.6], ["M9", 180.32, 29.6],
  ["M9", 180.32, 56.8], ["M9", 180.32, 60.8], ["M9", 180.32, 64.8], ["M9", 180.32, 68.8], ["M9", 180.32, 72.8],
  ["M9", 180.32, 100.0], ["M9", 180.32, 104.0], ["M9", 180.32, 108.0], ["M9", 180.32, 112.0], ["M9", 180.32, 116.0],
  ["M9", 180.32, 143.2], ["M9", 180.32, 147.2], ["M9", 180.32, 151.2], ["M9", 180.32, 155.2], ["M9", 180.32, 159.2],
  ["M9", 180.32, 186.4], ["M9", 180.32, 190.4], ["M9", 180.32, 194.4], ["M9", 180.32, 198.4], ["M9", 180.32, 202.4],
  ["M9", 180.32, 229.6], ["M9", 180.32, 233.6], ["M9", 180.32, 237.6], ["M9", 180.32, 241.6], ["M9", 180.32, 245.6],
  ["M9", 223.52, 13.6], ["M9", 223.52, 17.6], ["M9", 223.52, 21.6], ["M9", 223.52, 25.6], ["M9", 223.52, 29.6],
  ["M9", 223.52, 56.8], ["M9", 223.52, 60.8], ["M9", 223.52, 64.8], ["M9", 223.52, 68.8], ["M9", 223.52, 72.8],
  ["M9", 223.52, 100.0], ["M9", 223.52, 104.0], ["M9", 223.52, 108.0], ["M9", 223.52, 112.0], ["M9", 223.52, 116.0],
  ["M9", 223.52, 143.2], ["M9", 223.52, 147.2], ["M9", 223.52, 151.2], ["M9", 223.52, 155.2], ["M9", 223.52, 159.2],
  ["M9", 223.52, 186.4], ["M9", 223.52, 190.4], ["M9", 223.52, 194.4], ["M9", 223.52, 198.4], ["M9", 223.52, 202.4],
  ["M9", 223.52, 229.6], ["M9", 223.52, 233.6], ["M9", 223.52, 237.6], ["M9", 223.52, 241.6], ["M9", 223.52, 245.6],
  ["M9", 266.72, 13.6], ["M9", 266.72, 17.6], ["M9", 266.72, 21.6], ["M9", 266.72, 25.6], ["M9", 266.72, 29.6],
  ["M9", 266.72, 56.8], ["M9", 266.72, 60.8], ["M9", 266.72, 64.8], ["M9", 266.72, 68.8], ["M9", 266.72, 72.8],
  ["M9", 266.72, 100.0], ["M9", 266.72, 104.0], ["M9", 266.72, 108.0], ["M9", 266.72, 112.0], ["M9", 266.72, 116.0],
  ["M9", 266.72, 143.2], ["M9", 266.72, 147.2], ["M9", 266.72, 151.2], ["M9", 266.72, 155.2], ["M9", 266.72, 159.2],
  ["M9", 266.72, 186.4], ["M9", 266.72, 190.4], ["M9", 266.72, 194.4], ["M9", 266.72, 198.4], ["M9", 266.72, 202.4],
  ["M9", 266.72, 229.6], ["M9", 266.72, 233.6], ["M9", 266.72, 237.6], ["M9", 266.72, 241.6], ["M9", 266.72, 245.6],
]
sources.VSS = [
  ["M9", 25.92, 13.6], ["M9", 25.92, 17.6], ["M9", 25.92, 21.6], ["M9", 25.92, 25.6], ["M9", 25.92, 29.6],
  ["M9", 25.92, 56.8], ["M9", 25.92, 60.8], ["M9", 25.92, 64.8], ["M9", 25.92, 68.8], ["M9", 25.92, 72.8],
  ["M9", 25.92, 100.0], ["M9", 25.92, 104.0], ["M9", 25.92, 108.0], ["M9", 25.92, 112.0], ["M9", 25.92, 116.0],
  ["M9", 25.92, 143.2], ["M9", 25.92, 147.2], ["M9", 25.92, 151.2], ["M9", 25.92, 155.2], ["M9", 25.92, 159.2],
  ["M9", 25.92, 186.4], ["M9", 25.92, 190.4], ["M9", 25.92, 194.4], ["M9", 25.92, 198.4], ["M9", 25.92, 202.4],
  ["M9", 25.92, 229.6], ["M9", 25.92, 233.6], ["M9", 25.92, 237.6], ["M9", 25.92, 241.6], ["M9", 25.92, 245.6],
  ["M9", 69.12, 13.6], ["M9", 69.12, 17.6], ["M9", 69.12, 21.6], ["M9", 69.12, 25.6], ["M9", 69.12, 29.6],
  ["M9", 69.12, 56.8], ["M9", 69.12, 60.8], ["M9", 69.12, 64.8], ["M9", 69.12, 68.8], ["M9", 69.12, 72.8],
  ["M9", 69.12, 100.0], ["M9", 69.12, 104.0], ["M9", 69.12, 108.0], ["M9", 69.12, 112.0], ["M9", 69.12, 116.0],
  ["M9", 69.12, 143.2], ["M9", 69.12, 147.2], ["M9", 69.12, 151.2], ["M9", 69.12, 155.2], ["M9", 69.12, 159.2],
  ["M9", 69.12, 186.4], ["M9", 69.12, 190.4], ["M9", 69.12, 194.4], ["M9", 69.12, 198.4], ["M9", 69.12, 202.4],
  ["M9", 69.12, 229.6], ["M9", 69.12, 233.6], ["M9", 69.12, 237.6], ["M9", 69.12, 241.6], ["M9", 69.12, 245.6],
  ["M9", 112.32, 13.6], ["M9", 112.32, 17.6], ["M9", 112.32, 21.6], ["M9", 112.32, 25.6], ["M9", 112.32, 29.6],
  ["M9", 112.32, 56.8], ["M9", 112.32, 60.8], ["M9", 112.32, 64.8], ["M9", 112.32, 68.8], ["M9", 112.32, 72.8],
  ["M9", 112.32, 100.0], ["M9", 112.32, 104.0], ["M9", 112.32, 108.0], ["M9", 112.32, 112.0], ["M9", 112.32, 116.0],
  ["M9", 112.32, 143.2], ["M9", 112.32, 147.2], ["M9", 112.32, 151.2], ["M9", 112.32, 155.2], ["M9", 112.32, 159.2],
  ["M9", 112.32, 186.4], ["M9", 112.32, 190.4], ["M9", 112.32, 194.4], ["M9", 112.32, 198.4], ["M9", 112.32, 202.4],
  ["M9", 112.32, 229.6], ["M9", 112.32, 233.6], ["M9", 112.32, 237.6], ["M9", 112.32, 241.6], ["M9", 112.32, 245.6],
  ["M9", 155.52, 13.6], ["M9", 155.52, 17.6], ["M9", 155.52, 21.6], ["M9", 155.52, 25.6], ["M9", 155.52, 29.6],
  ["M9", 155.52, 56.8], ["M9", 155.52, 60.8], ["M9", 155.52, 64.8], ["M9", 155.52, 68.8], ["M9", 155.52, 72.8],
  ["M9", 155.52, 100.0], ["M9", 155.52, 104.0], ["M9", 155.52, 108.0], ["M9", 155.52, 112.0], ["M9", 155.52, 116.0],
  ["M9", 155.52, 143.2], ["M9", 155.52, 147.2], ["M9", 155.52, 151.2], ["M9", 155.52, 155.2], ["M9", 155.52, 159.2],
  ["M9", 155.52, 186.4], ["M9", 155.52, 190.4], ["M9", 155.52, 194.4], ["M9", 155.52, 198.4], ["M9", 155.52, 202.4],
  ["M9", 155.52, 229.6], ["M9", 155.52, 233.6], ["M9", 155.52, 237.6], ["M9", 155.52, 241.6], ["M9", 155.52, 245.6],
  ["M9", 198.72, 13.6], ["M9", 198.72, 17.6], ["M9", 198.72, 21.6], ["M9", 198.72, 25.6], ["M9", 198.72, 29.6],
  ["M9", 198.72, 56.8], ["M9", 198.72, 60.8], ["M9", 198.72, 64.8], ["M9", 198.72, 68.8], ["M9", 198.72, 72.8],
  ["M9", 198.72, 100.0], ["M9", 198.72, 104.0], ["M9", 198.72, 108.0], ["M9", 198.72, 112.0], ["M9", 198.72, 116.0],
  ["M9", 198.72, 143.2], ["M9", 198.72, 147.2], ["M9", 198.72, 151.2], ["M9", 198.72, 155.2], ["M9", 198.72, 159.2],
  ["M9", 198.72, 186.4], ["M9", 198.72, 190.4], ["M9", 198.72, 194.4], ["M9", 198.72, 198.4], ["M9", 198.72, 202.4],
  ["M9", 198.72, 229.6], ["M9", 198.72, 233.6], ["M9", 198.72, 237.6], ["M9", 198.72, 241.6], ["M9", 198.72, 245.6],
  ["M9", 241.92, 13.6], ["M9", 241.92, 17.6], ["M9", 241.92, 21.6], ["M9", 241.92, 25.6], ["M9", 241.92, 29.6],
  ["M9", 241.92, 56.8], ["M9", 241.92, 60.8], ["M9", 241.92, 64.8], ["M9", 241.92, 68.8], ["M9", 241.92, 72.8],
  ["M9", 241.92, 100.0], ["M9", 241.92, 104.0], ["M9", 241.92, 108.0], ["M9", 241.92, 112.0], ["M9", 241.92, 116.0],
  ["M9", 241.92, 143.2], ["M9", 241.92, 147.2], ["M9", 241.92, 151.2], ["M9", 241.92, 155.2], ["M9", 241.92, 159.2],
  ["M9", 241.92, 186.4], ["M9", 241.92, 190.4], ["M9", 241.92, 194.4], ["M9", 241.92, 198.4], ["M9", 241.92, 202.4],
  ["M9", 241.92, 229.6], ["M9", 241.92, 233.6], ["M9", 241.92, 237.6], ["M9", 241.92, 241.6], ["M9", 241.92, 245.6],
  ["M9", 285.12, 13.6], ["M9", 285.12, 17.6], ["M9", 285.12, 21.6], ["M9", 285.12, 25.6], ["M9", 285.12, 29.6],
  ["M9", 285.12, 56.8], ["M9", 285.12, 60.8], ["M9", 285.12, 64.8], ["M9", 285.12, 68.8], ["M9", 285.12, 72.8],
  ["M9", 285.12, 100.0], ["M9", 285.12, 104.0], ["M9", 285.12, 108.0], ["M9", 285.12, 112.0], ["M9", 285.12, 116.0],
  ["M9", 285.12, 143.2], ["M9", 285.12, 147.2], ["M9", 285.12, 151.2], ["M9", 285.12, 155.2], ["M9", 285.12, 159.2],
  ["M9", 285.12, 186.4], ["M9", 285.12, 190.4], ["M9", 285.12, 194.4], ["M9", 285.12, 198.4], ["M9", 285.12, 202.4],
  ["M9", 285.12, 229.6], ["M9", 285.12, 233.6], ["M9", 285.12, 237.6], ["M9", 285.12, 241.6], ["M9", 285.12, 245.6],
]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan flip-flops are swapped in after the floorplan and stitched after global placement, so synthesis has no chains."

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------

# The exclusions shared with the base top are in signoff/p2mp_top.coverage.toml.
# The ECO top's bench has the drops run in place of the base's saturate run,
# so the saturating adds of PARITY_ERRORS stay uncovered here and are not
# excluded.
[[coverage.exclude]]
module = "error_log"
text   = ["assign limit_step = limit_sum[16] ? 16'hFFFF : limit_sum[15:0];"]
reason = "LIMIT_ERRORS saturates only after 65,535 walks of 2,048 reads (about 134 million cycles), far beyond a bench run."

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

[[macro]]
name   = "lsp_slice"
lef    = "build/lsp_slice/lsp_slice.lef"
gds    = "build/lsp_slice/6_final.gds"
lib    = { slow = "build/lsp_slice/lsp_slice_ss.lib", typical = "build/lsp_slice/lsp_slice_tt.lib", fast = "build/lsp_slice/lsp_slice_ff.lib" }
model  = ["rtl/p2mp_pkg.sv", "rtl/top/ring_pkg.sv", "rtl/clock_gate.sv", "rtl/reset_sync.sv", "rtl/sram_256x128.sv",
          "rtl/sram_256x64.sv", "rtl/sync_2ff.sv", "rtl/slice/context_banks.sv", "rtl/slice/context_match.sv",
          "rtl/slice/ingress_queue.sv", "rtl/slice/label_hash.sv", "rtl/slice/lsp_slice.sv", "rtl/slice/result_stage.sv",
          "rtl/slice/slice_cfg.sv"]
report = "build/signoff/lsp_slice-full/report.json"

[[macro]]
name   = "repl_walker"
lef    = "build/repl_walker_eco/repl_walker.lef"
gds    = "build/repl_walker_eco/6_final.gds"
lib    = { slow = "build/repl_walker_eco/repl_walker_ss.lib", typical = "build/repl_walker_eco/repl_walker_tt.lib", fast = "build/repl_walker_eco/repl_walker_ff.lib" }
model  = ["build/eco/rtl/p2mp_pkg.sv", "build/eco/rtl/top/ring_pkg.sv", "build/eco/rtl/clock_gate.sv", "build/eco/rtl/reset_sync.sv", "build/eco/rtl/sram_256x128.sv",
          "build/eco/rtl/sram_256x64.sv", "build/eco/rtl/sync_2ff.sv", "build/eco/rtl/walker/copy_build.sv", "build/eco/rtl/walker/error_log.sv",
          "build/eco/rtl/walker/node_banks.sv", "build/eco/rtl/walker/node_candidate.sv", "build/eco/rtl/walker/repl_walker.sv", "build/eco/rtl/walker/tree_queue.sv",
          "build/eco/rtl/walker/walk_channel.sv", "build/eco/rtl/walker/walk_loop.sv", "build/eco/rtl/walker/walker_cfg.sv"]
report = "build/signoff/repl_walker_eco-full/report.json"

# --------------------------------------------------------------------------
# Crossings between clk and ring_clk
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_port.req$*", "u_ring.u_port.ev_ack$*"]
to     = ["u_ring.u_cross.u_req_sync.stage1*", "u_ring.u_cross.u_ev_ack_sync.stage1*"]
reason = "The ring side raises the request and the event acknowledge as held levels of the four-phase handshake, and the core samples them through two stages."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_cross.ack$*", "u_ring.u_cross.ev_req$*", "u_ring.u_cross.core_busy$*"]
to     = ["u_ring.u_port.u_ack_sync.stage1*", "u_ring.u_port.u_ev_req_sync.stage1*", "u_ring.u_port.u_busy_sync.stage1*"]
reason = "The core side answers with held acknowledge, event request and busy levels, which the ring side samples through two stages."

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_port.data_word*", "u_ring.u_port.req_addr*", "u_ring.u_port.req_target*", "u_ring.u_port.req_write*"]
to     = ["u_ring.u_cross.command_*"]
reason = "The request words stay unchanged while the request is high, and the core copies them only after its synchroniser has seen the request."

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_cross.response_word*", "u_ring.u_cross.rsp_status*", "u_ring.u_cross.ev_mask*"]
to     = ["u_ring.u_port.data_word*", "u_ring.u_port.response_status*", "u_ring.u_port.event_mask*"]
reason = "The core holds the response and the event mask until the ring side has seen the acknowledge or event request, and only then are they copied."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync*"]
modes  = ["func"]
reason = "The core reset is asserted asynchronously and released through its own two-stage reset synchronizer."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring.u_ring_reset*"]
modes  = ["func"]
reason = "The ring reset is asserted asynchronously and released through its own two-stage reset synchronizer."

# --------------------------------------------------------------------------
# Top on the ECO walker
# --------------------------------------------------------------------------

# The top's netlist, placement and routing are the base's: the ECO walker
# keeps the base's outline, pins and layer covers, so only the GDS is merged
# again with the ECO walker's layout.
[files]
synth = "build/p2mp_top/synth.v"
def   = "build/p2mp_top_eco/6_final.def"
gds   = "build/p2mp_top_eco/6_final.gds"

[frozen]
start = "build/p2mp_top/6_final.def"
keep  = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
