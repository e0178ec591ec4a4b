// ============================================================================
// context_match.sv
// Candidate compare, parity and lowest-hit select
// ============================================================================

module context_match (
  input  logic [3:0][127:0] bank_rdata,
  input  logic [31:0]       key,
  output logic              hit,
  output logic [10:0]       root,
  output logic [15:0]       sublsp,
  output logic [7:0]        parity_bad
);

  import p2mp_pkg::*;

  // Candidate 2W+C is context C of bank W, the same bit order as bank_rdata
  logic [7:0][63:0] candidate;
  logic [7:0]       candidate_hit;
  logic             earlier_hit;
  logic [7:0]       select;
  logic [7:0][26:0] selected;
  logic [26:0]      fields;

  assign candidate = bank_rdata;

  // ------------------------------------------------------------------------
  // Compare and parity
  // ------------------------------------------------------------------------

  for (genvar c = 0; c < 8; c++) begin : g_candidate
    assign candidate_hit[c] = candidate[c][CTX_VALID] & (candidate[c][CTX_SUBLSP-1:CTX_LABEL] == key);
    assign parity_bad[c]    = ^candidate[c];
  end

  // ------------------------------------------------------------------------
  // Lowest-numbered hit
  // ------------------------------------------------------------------------

  always_comb begin
    earlier_hit = 1'b0;
    for (int c = 0; c < 8; c++) begin
      select[c]   = candidate_hit[c] & ~earlier_hit;
      earlier_hit = earlier_hit | candidate_hit[c];
    end
  end

  assign hit    = |candidate_hit;

  for (genvar c = 0; c < 8; c++) begin : g_select
    assign selected[c] = {27{select[c]}} & candidate[c][CTX_ROOT+10:CTX_SUBLSP];
  end

  always_comb begin
    fields = '0;
    for (int c = 0; c < 8; c++) begin
      fields = fields | selected[c];
    end
  end

  assign root   = fields[26:16];
  assign sublsp = fields[15:0];

endmodule
