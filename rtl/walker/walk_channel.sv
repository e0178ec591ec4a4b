// ============================================================================
// walk_channel.sv
// Bank select and address drive of one pin channel
// ============================================================================

module walk_channel
  import p2mp_pkg::*;
#(
  parameter int FIRST_BANK = 0
) (
  input  logic                        clk,
  input  logic [7:0][PTR_W-1:0]       candidate_pointer,
  input  logic [7:0]                  candidate_end,
  input  logic                        list_consume,
  input  logic                        root_read,
  input  logic [PTR_W-1:0]            root_pointer,
  input  logic                        early_read,
  input  logic [PTR_W-1:0]            early_pointer,
  input  logic [1:0]                  override_enable,
  input  logic [1:0]                  override_write,
  input  logic [7:0]                  override_row,
  output logic [1:0]                  bank_enable,
  output logic [1:0]                  bank_write,
  output logic [1:0][7:0]             bank_addr
);

  logic [7:0]       bank_select;
  logic [PTR_W-1:0] selected_pointer;
  logic             selected_end;
  logic             walk_read;
  logic [PTR_W-1:0] walk_pointer;

  // Candidate of the bank read last
  always_comb begin
    selected_pointer = '0;
    selected_end     = 1'b0;
    for (int b = 0; b < 8; b++) begin
      selected_pointer = selected_pointer | ({PTR_W{bank_select[b]}} & candidate_pointer[b]);
      selected_end     = selected_end | (bank_select[b] & candidate_end[b]);
    end
  end

  // Next read
  always_comb begin
    if (list_consume && selected_end) begin
      walk_read    = root_read;
      walk_pointer = root_pointer;
    end else if (list_consume) begin
      walk_read    = 1'b1;
      walk_pointer = selected_pointer;
    end else begin
      walk_read    = early_read;
      walk_pointer = early_pointer;
    end
  end

  // Own copy of the bank number, one-hot
  always_ff @(posedge clk) begin
    bank_select <= 8'b1 << walk_pointer[2:0];
  end

  // Pins of the two banks
  for (genvar k = 0; k < 2; k++) begin : g_pin
    assign bank_enable[k] = override_enable[k] | (walk_read & (walk_pointer[2:0] == 3'(FIRST_BANK + k)));
    assign bank_write[k]  = override_write[k];
    assign bank_addr[k]   = override_enable[k] ? override_row : walk_pointer[PTR_W-1:3];
  end

endmodule
