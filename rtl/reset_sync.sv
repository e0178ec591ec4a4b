// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shift mode keeps the reset inactive
  assign rst_n_sync = stage2 | test_mode;

endmodule
