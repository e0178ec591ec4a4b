// ============================================================================
// egress_stage.sv
// Egress stage copy whose egr_valid flop has no reset
// ============================================================================

module egress_stage import p2mp_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              copy_valid,
  input  logic [COPY_W-1:0] copy_desc,
  output logic              copy_credit,
  output logic              egr_valid,
  output logic [COPY_W-1:0] egr_desc,
  input  logic              egr_ready
);

  logic              head_free;
  logic              queue_empty;
  logic              queue_push;
  logic              queue_pop;
  logic [COPY_W-1:0] queue_head;
  logic              head_clk;

  // The head register is one of the EGRESS_DEPTH entries, so the queue
  // behind it holds one fewer.
  assign head_free  = !egr_valid || egr_ready;
  assign queue_pop  = head_free && !queue_empty;
  assign queue_push = copy_valid && !(head_free && queue_empty);

  entry_fifo #(
    .DEPTH (EGRESS_DEPTH - 1),
    .WIDTH (COPY_W)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (copy_desc),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head_data (queue_head)
  );

  // Head register
  // egr_ready arrives late, so it reaches the head only through the gate enable.
  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    egr_desc <= queue_empty ? copy_desc : queue_head;
  end

  // Bad case: egr_valid left out of the reset
  always_ff @(posedge clk) begin
    if (head_free)
      egr_valid <= !queue_empty || copy_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_credit <= 1'b0;
    else
      copy_credit <= egr_valid && egr_ready;
  end

endmodule
