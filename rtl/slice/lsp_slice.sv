// ============================================================================
// lsp_slice.sv
// Label slice partition
// ============================================================================

module lsp_slice #(
  parameter int INGRESS_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_desc,
  output logic        res_valid,
  input  logic        res_credit,
  output logic [59:0] res_data,
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [13:0] cfg_req_addr,
  input  logic [31:0] cfg_req_data,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_busy,
  output logic        err_event,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 4'b0;

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------

  logic rst_q;
  logic reset;
  logic port_reset;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // The ready flag takes rst_n ahead of rst_q, so that the ingress port
  // closes at the first edge that samples rst_n low.
  assign port_reset = ~rst_n;

  // ------------------------------------------------------------------------
  // E0: ingress queue
  // ------------------------------------------------------------------------

  logic        head_valid;
  logic [63:0] head_desc;
  logic        issue;
  logic        credit_ok;
  logic        clear_continues;

  ingress_queue #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .scan_en    (scan_en),
    .hold       (clear_continues),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_desc    (in_desc),
    .pop        (issue),
    .head_valid (head_valid),
    .head_desc  (head_desc)
  );

  // ------------------------------------------------------------------------
  // E1: hash and issue
  // ------------------------------------------------------------------------

  logic [3:0][7:0] lookup_row;
  logic            table_access;
  logic            stage1_valid;
  logic [63:0]     stage1_desc;
  logic            stage1_clk;

  label_hash u_hash (
    .key (head_desc[31:0]),
    .row (lookup_row)
  );

  // A ring table access takes the address register for this edge
  assign issue = head_valid & credit_ok & ~table_access;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_desc <= head_desc;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  // ------------------------------------------------------------------------
  // E2: banks sample
  // ------------------------------------------------------------------------

  logic              clear_active;
  logic [7:0]        clear_row;
  logic              table_write;
  logic [1:0]        table_bank;
  logic [7:0]        table_row;
  logic [127:0]      table_wdata;
  logic [3:0][7:0]   sample_row;
  logic [3:0][127:0] bank_rdata;
  logic              stage2_valid;
  logic [63:0]       stage2_desc;
  logic              stage2_clk;

  context_banks u_banks (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .table_access (table_access),
    .table_write  (table_write),
    .table_bank   (table_bank),
    .table_row    (table_row),
    .table_wdata  (table_wdata),
    .lookup_issue (issue),
    .lookup_row   (lookup_row),
    .sample_row   (sample_row),
    .bank_rdata   (bank_rdata)
  );

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_desc <= stage1_desc;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // ------------------------------------------------------------------------
  // E3: match and result
  // ------------------------------------------------------------------------

  logic        hit;
  logic [10:0] root;
  logic [15:0] sublsp;
  logic [7:0]  parity_bad;

  context_match u_match (
    .bank_rdata (bank_rdata),
    .key        (stage2_desc[31:0]),
    .hit        (hit),
    .root       (root),
    .sublsp     (sublsp),
    .parity_bad (parity_bad)
  );

  result_stage u_result (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lookup_valid (stage2_valid),
    .handle       (stage2_desc[63:32]),
    .hit          (hit),
    .root         (root),
    .sublsp       (sublsp),
    .issue        (issue),
    .res_credit   (res_credit),
    .credit_ok    (credit_ok),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // ------------------------------------------------------------------------
  // Configuration and errors
  // ------------------------------------------------------------------------

  slice_cfg u_cfg (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_data    (cfg_req_data),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_data    (cfg_rsp_data),
    .cfg_busy        (cfg_busy),
    .err_event       (err_event),
    .clear_active    (clear_active),
    .clear_continues (clear_continues),
    .clear_row       (clear_row),
    .table_access    (table_access),
    .table_write     (table_write),
    .table_bank      (table_bank),
    .table_row       (table_row),
    .table_wdata     (table_wdata),
    .lookup_check    (stage2_valid),
    .sample_row      (sample_row),
    .bank_rdata      (bank_rdata),
    .parity_bad      (parity_bad)
  );

endmodule
