// ============================================================================
// slice_merge.sv
// Round-robin merge of the four slice results
// ============================================================================

module slice_merge import p2mp_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            res_valid,
  input  logic [3:0][RES_W-1:0] res_data,
  output logic [3:0]            res_credit,
  output logic                  tree_valid,
  output logic [RES_W-1:0]      tree_data,
  input  logic                  tree_credit
);

  logic [3:0]             empty;
  logic [3:0]             request;
  logic [3:0][RES_W-1:0]  buffer_head;
  logic [3:0][RES_W-1:0]  head_data;
  logic [3:0]             grant;
  logic                   granted;
  logic [RES_W-1:0]       granted_data;
  logic [1:0]             pointer;
  logic [1:0]             next_pointer;
  logic [1:0]             candidate;
  logic                   tree_credit_q;
  logic [3:0]             tree_count;
  logic                   credit_ok;
  logic                   tree_clk;

  // Slice buffers with bypass
  for (genvar s = 0; s < 4; s++) begin : slice_buffer
    entry_fifo #(
      .DEPTH (MERGE_DEPTH),
      .WIDTH (RES_W)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (res_valid[s] && !(grant[s] && empty[s])),
      .push_data (res_data[s]),
      .pop       (grant[s] && !empty[s]),
      .empty     (empty[s]),
      .head_data (buffer_head[s])
    );

    assign request[s]   = !empty[s] || res_valid[s];
    assign head_data[s] = empty[s] ? res_data[s] : buffer_head[s];
  end

  // Tree credits
  assign credit_ok = (tree_count != 4'd0) || tree_credit_q;

  // Round-robin grant
  always_comb begin
    grant        = '0;
    next_pointer = pointer;
    candidate    = pointer;
    for (int offset = 0; offset < 4; offset++) begin
      candidate = pointer + 2'(offset);
      if (credit_ok && request[candidate] && (grant == 4'd0)) begin
        grant[candidate] = 1'b1;
        next_pointer     = candidate + 2'd1;
      end
    end
  end

  assign granted = (grant != 4'd0);

  // Granted head
  always_comb begin
    granted_data = '0;
    for (int s = 0; s < 4; s++) begin
      granted_data = granted_data | ({RES_W{grant[s]}} & head_data[s]);
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer       <= '0;
      tree_credit_q <= 1'b0;
      tree_count    <= 4'(TREE_DEPTH);
      tree_valid    <= 1'b0;
      res_credit    <= '0;
    end else begin
      pointer       <= next_pointer;
      tree_credit_q <= tree_credit;
      tree_count    <= tree_count - 4'(granted) + 4'(tree_credit_q);
      tree_valid    <= granted;
      res_credit    <= grant;
    end
  end

  // Merged tree request
  clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (granted),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_data <= granted_data;
  end

endmodule
