// ============================================================================
// failure_map.sv
// Failure-map register in front of the walker
// ============================================================================

module failure_map (
  input  logic        clk,
  input  logic [63:0] fail_map,
  output logic [63:0] fail_map_q
);

  always_ff @(posedge clk) begin
    fail_map_q <= fail_map;
  end

endmodule
