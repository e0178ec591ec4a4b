// ============================================================================
// node_candidate.sv
// Failure lookup and pointer choice of one bank
// ============================================================================

module node_candidate
  import p2mp_pkg::*;
(
  input  logic [LINK_W-1:0] link,
  input  logic [PTR_W-1:0]  sibling,
  input  logic [PTR_W-1:0]  bypass,
  input  logic              last,
  input  logic              has_bypass,
  input  logic [63:0]       fail_snapshot,
  input  logic              at_limit,
  output logic              failed,
  output logic              take_bypass,
  output logic              effective_last,
  output logic              list_end,
  output logic [PTR_W-1:0]  next_pointer
);

  assign failed         = fail_snapshot[link];
  assign take_bypass    = failed & has_bypass;
  assign effective_last = last | at_limit;
  assign list_end       = effective_last & !take_bypass;
  assign next_pointer   = take_bypass ? bypass : sibling;

endmodule
