# --------------------------------------------------------------------------
# p2mp_top.toml
# Sign-off configuration of p2mp_top
# --------------------------------------------------------------------------

include = "signoff/p2mp_top.limits.toml"
design  = "designs/p2mp_top.json"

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
# Layout
# --------------------------------------------------------------------------

[files]
synth = "build/p2mp_top/synth.v"
def   = "build/p2mp_top/6_final.def"
gds   = "build/p2mp_top/6_final.gds"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan flip-flops are swapped in after the floorplan and stitched after global placement, so synthesis has no chains."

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
lef    = "build/repl_walker/repl_walker.lef"
gds    = "build/repl_walker/6_final.gds"
lib    = { slow = "build/repl_walker/repl_walker_ss.lib", typical = "build/repl_walker/repl_walker_tt.lib", fast = "build/repl_walker/repl_walker_ff.lib" }
model  = ["rtl/p2mp_pkg.sv", "rtl/top/ring_pkg.sv", "rtl/clock_gate.sv", "rtl/reset_sync.sv", "rtl/sram_256x128.sv",
          "rtl/sram_256x64.sv", "rtl/sync_2ff.sv", "rtl/walker/copy_build.sv", "rtl/walker/error_log.sv",
          "rtl/walker/node_banks.sv", "rtl/walker/node_candidate.sv", "rtl/walker/repl_walker.sv", "rtl/walker/tree_queue.sv",
          "rtl/walker/walk_channel.sv", "rtl/walker/walk_loop.sv", "rtl/walker/walker_cfg.sv"]
report = "build/signoff/repl_walker-full/report.json"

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
from   = ["u_ring.u_cross.response_word*", "u_ring.u_cross.response_status*", "u_ring.u_cross.ev_mask*"]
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
