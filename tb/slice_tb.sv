// ============================================================================
// slice_tb.sv
// Slice bench for its ports in reset
// ============================================================================

`timescale 1ns/1ps

module slice_tb;

  import p2mp_pkg::*;
  import p2mp_model_pkg::*;
  import p2mp_tb_pkg::*;

  // Edge that raises in_ready, counted from the first edge that samples
  // rst_n high: the slice's reset register and the 256-row table clear
  localparam int RELEASE_EDGE = 257;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  real          period_ns;
  string        test_name;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_desc;
  logic         res_valid;
  logic         res_credit;
  logic [59:0]  res_data;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [13:0]  cfg_req_addr;
  logic [31:0]  cfg_req_data;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_busy;
  logic         err_event;
  logic [3:0]   scan_out;

  lsp_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_desc       (in_desc),
    .res_valid     (res_valid),
    .res_credit    (res_credit),
    .res_data      (res_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_busy      (cfg_busy),
    .err_event     (err_event),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    #(0.1);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Descriptor source and results
  // ==========================================================================

  // in_valid stays at 1 and a new descriptor follows each acceptance. Every
  // result returns its credit at the next edge, so the queue keeps its room.
  bit [31:0] handle;
  bit        taken;
  bit [31:0] expected[$];
  bit [31:0] next_result;
  bit        results_on;
  int        accepted;
  int        results;

  initial begin
    handle     = 32'h51CE_0000;
    taken      = 1'b0;
    results_on = 1'b0;
    accepted   = 0;
    results    = 0;
    in_valid   = 1'b1;
    in_desc    = make_desc(handle[19:0], 12'h0A5, handle);
    res_credit = 1'b0;
  end

  always @(negedge clk) begin
    if (taken)
      handle = handle + 1;
    in_desc = make_desc(handle[19:0], 12'h0A5, handle);
    taken   = in_valid && in_ready === 1'b1;
    if (taken) begin
      expected.push_back(handle);
      accepted++;
    end

    res_credit = res_valid === 1'b1;
    if (res_valid === 1'b1 && results_on) begin
      results++;
      if (expected.size() == 0) begin
        fail($sformatf("result for handle %08h with no descriptor outstanding", res_data[31:0]));
      end else begin
        next_result = expected.pop_front();
        check(res_data == {1'b0, 11'h0, 16'h0, next_result},
              $sformatf("result %015h, expected a miss of handle %08h", res_data, next_result));
      end
    end
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n falls just after edge 0, so edge 1 is the first to sample it low,
  // and rises just after edge LOW_CYCLES. The port is sampled just after the
  // falling edge that follows each edge K, where in_ready shows what edge K
  // left and a transfer at edge K + 1 is seen.
  task automatic slice_reset(int low_cycles, bit busy, output bit failed);
    int    errors_before;
    int    edge_after_rise;
    bit    ready;
    string name;

    errors_before = errors;
    name          = $sformatf("%0d-cycle reset", low_cycles);
    @(posedge clk);
    #(0.05);
    rst_n = 1'b0;
    if (busy) begin
      @(negedge clk);
      #(0.01);
      check(in_ready === 1'b1 && in_valid === 1'b1, $sformatf("ingress not busy before the %s", name));
    end

    for (int k = 1; k <= low_cycles + RELEASE_EDGE; k++) begin
      @(posedge clk);
      if (k == low_cycles) begin
        #(0.05);
        rst_n = 1'b1;
      end
      @(negedge clk);
      #(0.01);
      ready           = in_ready === 1'b1;
      edge_after_rise = k - low_cycles;

      // Closed from edge 1 to the end of the clear, open at its end
      if (edge_after_rise < RELEASE_EDGE) begin
        check(!ready, edge_after_rise <= 0
                      ? $sformatf("in_ready 1 after edge %0d of a %s, edge 1 being the first to sample rst_n low",
                                  k, name)
                      : $sformatf("in_ready 1 at edge %0d after rst_n rose, specified %0d (%s)", edge_after_rise,
                                  RELEASE_EDGE, name));
        check(!(ready && in_valid), $sformatf("descriptor taken at edge %0d of a %s", k + 1, name));
        check(k < 2 || res_valid === 1'b0, $sformatf("res_valid 1 after edge %0d of a %s", k, name));
        expected.delete();
        results_on = edge_after_rise == RELEASE_EDGE - 1;
      end else begin
        check(ready, $sformatf("in_ready 0 at edge %0d after rst_n rose, specified %0d (%s)", edge_after_rise,
                               RELEASE_EDGE, name));
      end
    end
    failed = errors != errors_before;
  endtask

  // ==========================================================================
  // Configuration master
  // ==========================================================================

  // Requests that the master takes in turn: a read of PARITY_ERRORS, a
  // write of beat 3 and a read of beat 0 of one table word, all with data 0,
  // so every answer of the test carries data 0.
  localparam int        CFG_KINDS               = 3;
  localparam bit [13:0] CFG_ADDRESS [CFG_KINDS] = '{14'h0000, {1'b1, 2'd3, 1'b0, 2'd2, 8'h5A},
                                                    {1'b1, 2'd0, 1'b0, 2'd2, 8'h5A}};
  localparam bit        CFG_WRITE   [CFG_KINDS] = '{1'b0, 1'b1, 1'b0};
  localparam string     CFG_NAME    [CFG_KINDS] = '{"register read", "table write of beat 3",
                                                    "table read of beat 0"};

  initial begin
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr  = '0;
    cfg_req_data  = '0;
  end

  `include "cfg_reset_master.svh"

  // ==========================================================================
  // Test
  // ==========================================================================

  task automatic run_reset();
    int lengths[$] = '{1, 2, 3, 16, 40};
    int failed_resets;
    bit failed;

    // Power-up reset, then every length with the port busy
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    slice_reset(4, 1'b0, failed);
    failed_resets = 0;
    foreach (lengths[i]) begin
      repeat (30) @(negedge clk);
      slice_reset(lengths[i], 1'b1, failed);
      failed_resets += failed;
    end

    // Results of every descriptor taken after the last clear
    repeat (30) @(negedge clk);
    in_valid = 1'b0;
    repeat (20) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d descriptors without a result", expected.size()));
    check(results > 0, "no result after the resets");
    $display("slice resets: %0d lengths, %0d failed, %0d descriptors taken, %0d results checked",
             lengths.size(), failed_resets, accepted, results);
  endtask

  // Every length of reset with each request of the master sampled first at
  // edge 1 or at edge 2, while descriptors stream in
  task automatic run_cfg_reset();
    int lengths[$] = '{1, 2, 3, 14, 40};
    int resets;
    int failed_resets;
    bit port_failed;
    bit cfg_failed;

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    slice_reset(4, 1'b0, port_failed);
    resets        = 0;
    failed_resets = 0;
    foreach (lengths[i]) begin
      for (int late = 0; late < 2; late++) begin
        for (int kind = 0; kind < CFG_KINDS; kind++) begin
          cfg_pause(30);
          fork
            slice_reset(lengths[i], 1'b1, port_failed);
            cfg_port_reset(lengths[i], late != 0, kind, cfg_failed);
          join
          resets++;
          failed_resets += int'(port_failed || cfg_failed);
        end
      end
    end

    // Results of every descriptor taken after the last clear
    cfg_pause(30);
    in_valid = 1'b0;
    cfg_pause(20);
    check(expected.size() == 0, $sformatf("%0d descriptors without a result", expected.size()));
    check(results > 0, "no result after the resets");
    check(cfg_dropped == resets / 2, $sformatf("%0d requests dropped at edge 1, expected %0d", cfg_dropped, resets / 2));
    $display("cfg_reset: %0d lengths, %0d resets, %0d failed, %0d requests, %0d answered, %0d dropped at edge 1, %0d results checked",
             lengths.size(), resets, failed_resets, cfg_sent, cfg_answered, cfg_dropped, results);
  endtask

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset";
    if (test_name == "reset")
      run_reset();
    else if (test_name == "cfg_reset")
      run_cfg_reset();
    else
      fail($sformatf("unknown test %s", test_name));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_failure);
    $finish;
  end

  // Watchdog
  initial begin
    #(20_000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
