{
  "top": "lsp_slice",
  "files": [
    "rtl/p2mp_pkg.sv",
    "rtl/top/ring_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/slice/context_banks.sv",
    "rtl/slice/context_match.sv",
    "rtl/slice/ingress_queue.sv",
    "rtl/slice/label_hash.sv",
    "rtl/slice/lsp_slice.sv",
    "rtl/slice/result_stage.sv",
    "rtl/slice/slice_cfg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "p2mp_tb",
    "files": [
      "rtl/walker/copy_build.sv",
      "rtl/walker/error_log.sv",
      "rtl/walker/node_banks.sv",
      "rtl/walker/node_candidate.sv",
      "rtl/walker/repl_walker.sv",
      "rtl/walker/tree_queue.sv",
      "rtl/walker/walk_channel.sv",
      "rtl/walker/walk_loop.sv",
      "rtl/walker/walker_cfg.sv",
      "rtl/top/cfg_master.sv",
      "rtl/top/core_reset.sv",
      "rtl/top/egress_stage.sv",
      "rtl/top/entry_fifo.sv",
      "rtl/top/failure_map.sv",
      "rtl/top/p2mp_top.sv",
      "rtl/top/ring_controller.sv",
      "rtl/top/ring_cross.sv",
      "rtl/top/ring_port.sv",
      "rtl/top/slice_merge.sv",
      "model/p2mp_model_pkg.sv",
      "tb/p2mp_tb_pkg.sv",
      "tb/ingress_driver.sv",
      "tb/egress_sink.sv",
      "tb/ring_host.sv",
      "tb/p2mp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=bypass",
      "+test=backpressure",
      "+test=ring",
      "+test=collide",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=limit",
      "+test=saturate"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/p2mp_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}