// ============================================================================
// reset_probe.sv
// Unknown-value probe bound to one control output
// ============================================================================

module reset_probe #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  initial reset_watch_pkg::note_probe();

  always @(reset_watch_pkg::sample) begin
    if ($isunknown(value))
      reset_watch_pkg::note_unknown($sformatf("%m"));
  end

endmodule
