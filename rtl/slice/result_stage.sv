// ============================================================================
// result_stage.sv
// Lookup result register and merge credits
// ============================================================================

module result_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic [31:0] handle,
  input  logic        hit,
  input  logic [10:0] root,
  input  logic [15:0] sublsp,
  input  logic        issue,
  input  logic        res_credit,
  output logic        credit_ok,
  output logic        res_valid,
  output logic [59:0] res_data
);

  import p2mp_pkg::*;

  logic       result_clk;
  logic       credit_q;
  logic [2:0] credit_count;

  // ------------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------------

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // A miss carries zero root and sub-LSP, which the match select gives
  always_ff @(posedge result_clk) begin
    res_data <= {hit, root, sublsp, handle};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= lookup_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Merge credits
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 3'(MERGE_DEPTH);
    end else if (issue != credit_q) begin
      credit_count <= issue ? credit_count - 1'b1 : credit_count + 1'b1;
    end
  end

  assign credit_ok = (credit_count != '0) | credit_q;

endmodule
