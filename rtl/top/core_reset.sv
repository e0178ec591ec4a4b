// ============================================================================
// core_reset.sv
// Core reset synchronizer with minimum-length stretch
// ============================================================================

module core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  localparam logic [3:0] STRETCH_LAST = 4'd15;

  logic       sync_rst_n;
  logic [3:0] stretch_count;
  logic       stretch_done;

  reset_sync u_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (sync_rst_n)
  );

  // Stretch counter
  assign stretch_done = (stretch_count == STRETCH_LAST);

  always_ff @(posedge clk) begin
    if (!sync_rst_n)
      stretch_count <= '0;
    else if (!stretch_done)
      stretch_count <= stretch_count + 4'd1;
  end

  // Registered core reset
  // The synchronizer output is ANDed in so that the register falls at the
  // first edge after rst_n falls.
  always_ff @(posedge clk) begin
    core_rst_n <= sync_rst_n & stretch_done;
  end

endmodule
