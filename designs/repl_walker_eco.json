{
  "top": "repl_walker",
  "files": [
    "build/eco/rtl/p2mp_pkg.sv",
    "build/eco/rtl/top/ring_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/walker/copy_build.sv",
    "build/eco/rtl/walker/error_log.sv",
    "build/eco/rtl/walker/node_banks.sv",
    "build/eco/rtl/walker/node_candidate.sv",
    "build/eco/rtl/walker/repl_walker.sv",
    "build/eco/rtl/walker/tree_queue.sv",
    "build/eco/rtl/walker/walk_channel.sv",
    "build/eco/rtl/walker/walk_loop.sv",
    "build/eco/rtl/walker/walker_cfg.sv"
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
      "build/eco/rtl/slice/context_banks.sv",
      "build/eco/rtl/slice/context_match.sv",
      "build/eco/rtl/slice/ingress_queue.sv",
      "build/eco/rtl/slice/label_hash.sv",
      "build/eco/rtl/slice/lsp_slice.sv",
      "build/eco/rtl/slice/result_stage.sv",
      "build/eco/rtl/slice/slice_cfg.sv",
      "build/eco/rtl/top/cfg_master.sv",
      "build/eco/rtl/top/core_reset.sv",
      "build/eco/rtl/top/egress_stage.sv",
      "build/eco/rtl/top/entry_fifo.sv",
      "build/eco/rtl/top/failure_map.sv",
      "build/eco/rtl/top/p2mp_top.sv",
      "build/eco/rtl/top/ring_controller.sv",
      "build/eco/rtl/top/ring_cross.sv",
      "build/eco/rtl/top/ring_port.sv",
      "build/eco/rtl/top/slice_merge.sv",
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
      "+test=smoke +revision=eco",
      "+test=workload +revision=eco",
      "+test=latency +revision=eco",
      "+test=burst +revision=eco",
      "+test=bypass +revision=eco",
      "+test=backpressure +revision=eco",
      "+test=ring +revision=eco",
      "+test=collide +revision=eco",
      "+test=core_reset +revision=eco",
      "+test=ring_reset +revision=eco",
      "+test=limit +revision=eco",
      "+test=drops +revision=eco"
    ],
    "instance": "dut.u_walker"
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
