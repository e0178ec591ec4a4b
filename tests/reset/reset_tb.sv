// ============================================================================
// reset_tb.sv
// Four-state reset check of p2mp_top
// ============================================================================

`timescale 1ps/1ps

module reset_tb;

  localparam int CLK_PERIOD  = 1176;
  localparam int RING_PERIOD = 10000;
  localparam int RING_PHASE  = 3333;

  // Watch windows in clk cycles after a release. Every control output must
  // be known over the last KNOWN_TAIL cycles of its window.
  localparam int CORE_WINDOW = 600;
  localparam int RING_WINDOW = 900;
  localparam int KNOWN_TAIL  = 200;

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        ing0_valid;
  logic        ing1_valid;
  logic        ing2_valid;
  logic        ing3_valid;
  logic [63:0] ing0_desc;
  logic [63:0] ing1_desc;
  logic [63:0] ing2_desc;
  logic [63:0] ing3_desc;
  logic        egr_ready;
  logic [63:0] fail_map;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic [23:0] scan_in;
  wire         ing0_ready;
  wire         ing1_ready;
  wire         ing2_ready;
  wire         ing3_ready;
  wire         egr_valid;
  wire  [79:0] egr_desc;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  [23:0] scan_out;

  string scenario;
  bit    unknown_data;
  bit    egress_ready;
  int    failures;
  int    windows;
  int    cycle;

  p2mp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ing0_valid     (ing0_valid),
    .ing0_ready     (ing0_ready),
    .ing0_desc      (ing0_desc),
    .ing1_valid     (ing1_valid),
    .ing1_ready     (ing1_ready),
    .ing1_desc      (ing1_desc),
    .ing2_valid     (ing2_valid),
    .ing2_ready     (ing2_ready),
    .ing2_desc      (ing2_desc),
    .ing3_valid     (ing3_valid),
    .ing3_ready     (ing3_ready),
    .ing3_desc      (ing3_desc),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_desc       (egr_desc),
    .fail_map       (fail_map),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Inputs
  // Valids stay 0, so an unreset valid flop has no path to a known value.
  // egr_ready is 0 unless a run sets it, because a ready egress would clear
  // an unreset egr_valid by itself. Data is 0, or unknown in the X-data runs.
  task automatic drive_inputs();
    logic [63:0] data = unknown_data ? 'x : '0;
    ing0_valid    = 1'b0;
    ing1_valid    = 1'b0;
    ing2_valid    = 1'b0;
    ing3_valid    = 1'b0;
    ing0_desc     = data;
    ing1_desc     = data;
    ing2_desc     = data;
    ing3_desc     = data;
    egr_ready     = egress_ready;
    fail_map      = data;
    ring_in_valid = 1'b0;
    ring_in_data  = data[31:0];
    scan_in       = '0;
  endtask

  // Sampling
  // Every probe reports on the sample event; the count is read 1 ps later.
  task automatic sample(output int unknown, output string names);
    reset_watch_pkg::unknown = 0;
    reset_watch_pkg::unknown_names.delete();
    -> reset_watch_pkg::sample;
    #1;
    unknown = reset_watch_pkg::unknown;
    names   = "";
    foreach (reset_watch_pkg::unknown_names[index]) begin
      if (index < 6)
        names = {names, " ", reset_watch_pkg::unknown_names[index]};
    end
    if (unknown > 6)
      names = {names, $sformatf(" and %0d more", unknown - 6)};
  endtask

  // Edge counts
  int clk_edges  = 0;
  int ring_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Watch one reset
  // Samples at every falling clk edge from the assertion of the reset until
  // the window after its release ends. The figures count the rising edges of
  // each clock from the release, or the assertion, to the first sample after
  // the last one with an unknown control output.
  task automatic watch_reset(string label, bit core, bit ring, int pulse_cycles, int window);
    int    unknown;
    string names;
    string last_names   = "";
    bit    seen_unknown = 1'b0;
    int    assert_clk;
    int    assert_ring;
    int    release_clk;
    int    release_ring;
    int    known_clk;
    int    known_ring;
    int    last_unknown = -1;

    windows++;
    @(negedge clk);
    assert_clk  = clk_edges;
    assert_ring = ring_edges;
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    for (int step = 0; step < pulse_cycles + window; step++) begin
      if (step == pulse_cycles) begin
        release_clk  = clk_edges;
        release_ring = ring_edges;
        rst_n        = 1'b1;
        ring_rst_n   = 1'b1;
      end
      @(negedge clk);
      sample(unknown, names);
      if (unknown != 0) begin
        seen_unknown = 1'b1;
        last_unknown = step;
        last_names   = names;
        known_clk    = -1;
      end else if (seen_unknown && known_clk < 0) begin
        known_clk  = clk_edges;
        known_ring = ring_edges;
      end
    end

    if (!seen_unknown) begin
      $display("  %s: known throughout, reset %0d clk cycles", label, pulse_cycles);
    end else if (last_unknown >= pulse_cycles + window - KNOWN_TAIL) begin
      failures++;
      $display("  %s: FAIL, unknown %0d clk cycles after release:%s", label, last_unknown - pulse_cycles + 1,
               last_names);
    end else if (known_clk <= release_clk) begin
      $display("  %s: known in reset, %0d clk (%0d ring_clk) edges after assertion, last unknown:%s", label,
               known_clk - assert_clk, known_ring - assert_ring, last_names);
    end else begin
      $display("  %s: known %0d clk (%0d ring_clk) edges after release, %0d (%0d) after assertion, last unknown:%s",
               label, known_clk - release_clk, known_ring - release_ring, known_clk - assert_clk,
               known_ring - assert_ring, last_names);
    end
  endtask

  // Idle clk cycles without a check
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Scenarios
  // Each run starts with every register unknown. The first reset of a
  // one-domain scenario brings up the other domain, so that the reset under
  // test meets a running neighbour and an unknown domain of its own.
  localparam int CORE_PULSE = 2;
  localparam int RING_PULSE = (2 * RING_PERIOD) / CLK_PERIOD + 1;
  localparam int BOTH_PULSE = (4 * RING_PERIOD) / CLK_PERIOD + 1;

  initial begin
    int    unknown;
    string names;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "both";
    unknown_data = $test$plusargs("unknown_data");
    egress_ready = $test$plusargs("egr_ready");
    drive_inputs();

    // Unknown before any reset
    @(negedge clk);
    $display("reset check, scenario %s, data %s, egr_ready %0d, %0d probes", scenario,
             unknown_data ? "unknown" : "0", egress_ready, reset_watch_pkg::probes);
    if (reset_watch_pkg::probes < reset_binds_pkg::SIGNALS)
      $fatal(1, "only %0d probes bound, %0d expected", reset_watch_pkg::probes, reset_binds_pkg::SIGNALS);
    sample(unknown, names);
    if (unknown == 0)
      $fatal(1, "no control output is unknown before reset, so the check would prove nothing");
    $display("  before reset: %0d probes unknown:%s", unknown, names);

    case (scenario)
      "both": begin
        watch_reset("both resets", 1'b1, 1'b1, BOTH_PULSE, CORE_WINDOW);
        watch_reset("core reset alone, again", 1'b1, 1'b0, CORE_PULSE, CORE_WINDOW);
        watch_reset("ring reset alone, again", 1'b0, 1'b1, RING_PULSE, RING_WINDOW);
      end
      "core": begin
        ring_rst_n = 1'b0;
        idle(RING_PULSE);
        ring_rst_n = 1'b1;
        idle(RING_WINDOW);
        watch_reset("core reset alone", 1'b1, 1'b0, CORE_PULSE, CORE_WINDOW);
        watch_reset("core reset alone, again", 1'b1, 1'b0, CORE_PULSE, CORE_WINDOW);
      end
      "ring": begin
        rst_n = 1'b0;
        idle(CORE_PULSE);
        rst_n = 1'b1;
        idle(CORE_WINDOW);
        watch_reset("ring reset alone", 1'b0, 1'b1, RING_PULSE, RING_WINDOW);
        watch_reset("ring reset alone, again", 1'b0, 1'b1, RING_PULSE, RING_WINDOW);
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase

    $display("reset check %s%s%s: %0d passed, %0d failed", scenario, unknown_data ? " unknown data" : "",
             egress_ready ? " egr_ready" : "", windows - failures, failures);
    if (failures != 0)
      $error("reset check %s: %0d windows with unknown control outputs", scenario, failures);
    $finish;
  end

endmodule
