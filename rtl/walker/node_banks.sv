// ============================================================================
// node_banks.sv
// Eight node banks of the walker
// ============================================================================

module node_banks (
  input  logic                  clk,
  input  logic [7:0]            bank_enable,
  input  logic [7:0]            bank_write,
  input  logic [7:0][7:0]       bank_addr,
  input  logic [63:0]           bank_wdata,
  output logic [7:0][63:0]      bank_rdata
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (bank_wdata),
      .rdata  (bank_rdata[b])
    );
  end

endmodule
