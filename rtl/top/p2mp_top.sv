// ============================================================================
// p2mp_top.sv
// P2MP merge and replication engine, top level
// ============================================================================

module p2mp_top import p2mp_pkg::*; import ring_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ing0_valid,
  output logic        ing0_ready,
  input  logic [63:0] ing0_desc,
  input  logic        ing1_valid,
  output logic        ing1_ready,
  input  logic [63:0] ing1_desc,
  input  logic        ing2_valid,
  output logic        ing2_ready,
  input  logic [63:0] ing2_desc,
  input  logic        ing3_valid,
  output logic        ing3_ready,
  input  logic [63:0] ing3_desc,
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [79:0] egr_desc,
  input  logic [63:0] fail_map,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  // Top chains 20 to 23 are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  localparam int WALKER = 4;

  logic                   core_rst_n;
  logic [3:0]             ing_valid;
  logic [3:0]             ing_ready;
  logic [3:0][63:0]       ing_desc;
  logic [3:0]             res_valid;
  logic [3:0]             res_credit;
  logic [3:0][RES_W-1:0]  res_data;
  logic                   tree_valid;
  logic                   tree_credit;
  logic [RES_W-1:0]       tree_data;
  logic                   copy_valid;
  logic                   copy_credit;
  logic                   egress_valid;
  logic [COPY_W-1:0]      copy_desc;
  logic [63:0]            fail_map_q;
  logic [PARTITIONS-1:0]  cfg_req_valid;
  logic                   cfg_req_write;
  logic [13:0]            cfg_req_addr;
  logic [31:0]            cfg_req_data;
  logic [PARTITIONS-1:0]  cfg_rsp_valid;
  logic [PARTITIONS-1:0][31:0] cfg_rsp_data;
  logic                   cfg_rsp_valid_any;
  logic [31:0]            cfg_rsp_data_any;
  logic [PARTITIONS-1:0]  cfg_busy;
  logic [PARTITIONS-1:0]  err_event;

  // Core reset
  core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n)
  );

  // Ingress ports
  // The slices and the egress stage take core_rst_n one edge after it falls,
  // so it gates their flags to close every port at the first edge of a reset.
  assign ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_desc  = {ing3_desc, ing2_desc, ing1_desc, ing0_desc};
  assign ing0_ready = ing_ready[0] & core_rst_n;
  assign ing1_ready = ing_ready[1] & core_rst_n;
  assign ing2_ready = ing_ready[2] & core_rst_n;
  assign ing3_ready = ing_ready[3] & core_rst_n;
  // Slice 0
  lsp_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (ing_valid[0]),
    .in_ready      (ing_ready[0]),
    .in_desc       (ing_desc[0]),
    .res_valid     (res_valid[0]),
    .res_credit    (res_credit[0]),
    .res_data      (res_data[0]),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_data  (cfg_rsp_data[0]),
    .cfg_busy      (cfg_busy[0]),
    .err_event     (err_event[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );
  // Slice 1
  lsp_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (ing_valid[1]),
    .in_ready      (ing_ready[1]),
    .in_desc       (ing_desc[1]),
    .res_valid     (res_valid[1]),
    .res_credit    (res_credit[1]),
    .res_data      (res_data[1]),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_data  (cfg_rsp_data[1]),
    .cfg_busy      (cfg_busy[1]),
    .err_event     (err_event[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );
  // Slice 2
  lsp_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (ing_valid[2]),
    .in_ready      (ing_ready[2]),
    .in_desc       (ing_desc[2]),
    .res_valid     (res_valid[2]),
    .res_credit    (res_credit[2]),
    .res_data      (res_data[2]),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_data  (cfg_rsp_data[2]),
    .cfg_busy      (cfg_busy[2]),
    .err_event     (err_event[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );
  // Slice 3
  lsp_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (ing_valid[3]),
    .in_ready      (ing_ready[3]),
    .in_desc       (ing_desc[3]),
    .res_valid     (res_valid[3]),
    .res_credit    (res_credit[3]),
    .res_data      (res_data[3]),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_data  (cfg_rsp_data[3]),
    .cfg_busy      (cfg_busy[3]),
    .err_event     (err_event[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );
  // Merge toward the walker
  slice_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .tree_valid  (tree_valid),
    .tree_data   (tree_data),
    .tree_credit (tree_credit)
  );

  // Failure map
  failure_map u_fail_map (
    .clk        (clk),
    .fail_map   (fail_map),
    .fail_map_q (fail_map_q)
  );

  // Walker
  repl_walker u_walker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tree_valid    (tree_valid),
    .tree_credit   (tree_credit),
    .tree_data     (tree_data),
    .copy_valid    (copy_valid),
    .copy_credit   (copy_credit),
    .copy_desc     (copy_desc),
    .fail_map      (fail_map_q),
    .cfg_req_valid (cfg_req_valid[WALKER]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid[WALKER]),
    .cfg_rsp_data  (cfg_rsp_data[WALKER]),
    .cfg_busy      (cfg_busy[WALKER]),
    .err_event     (err_event[WALKER]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Egress
  egress_stage u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .copy_valid  (copy_valid),
    .copy_desc   (copy_desc),
    .copy_credit (copy_credit),
    .egr_valid   (egress_valid),
    .egr_desc    (egr_desc),
    .egr_ready   (egr_ready)
  );

  assign egr_valid = egress_valid & core_rst_n;

  // Configuration responses
  // An idle partition drives zero, so the responses are ORed.
  always_comb begin
    cfg_rsp_data_any = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      cfg_rsp_data_any = cfg_rsp_data_any | cfg_rsp_data[p];
    end
  end

  assign cfg_rsp_valid_any = (cfg_rsp_valid != '0);

  // Register ring
  ring_controller u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .cfg_rsp_valid  (cfg_rsp_valid_any),
    .cfg_rsp_data   (cfg_rsp_data_any),
    .cfg_busy       (cfg_busy),
    .err_event      (err_event)
  );

  // Top chains
  assign scan_out[23:20] = 4'd0;

endmodule
