// ============================================================================
// context_banks.sv
// Four context banks with their address register
// ============================================================================

module context_banks (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              clear_active,
  input  logic [7:0]        clear_row,
  input  logic              table_access,
  input  logic              table_write,
  input  logic [1:0]        table_bank,
  input  logic [7:0]        table_row,
  input  logic [127:0]      table_wdata,
  input  logic              lookup_issue,
  input  logic [3:0][7:0]   lookup_row,
  output logic [3:0][7:0]   sample_row,
  output logic [3:0][127:0] bank_rdata
);

  logic [3:0]      bank_enable;
  logic            bank_write;
  logic [3:0][7:0] bank_row;
  logic            sample_clk;

  // ------------------------------------------------------------------------
  // Address register
  // ------------------------------------------------------------------------

  // Priority: table clear, then the ring access, then the lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write  <= 1'b0;
    end else if (clear_active) begin
      bank_enable <= '1;
      bank_write  <= 1'b1;
    end else if (table_access) begin
      bank_enable <= 4'b0001 << table_bank;
      bank_write  <= table_write;
    end else begin
      bank_enable <= {4{lookup_issue}};
      bank_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (clear_active) begin
        bank_row[bank] <= clear_row;
      end else if (table_access) begin
        bank_row[bank] <= table_row;
      end else begin
        bank_row[bank] <= lookup_row[bank];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  // The clear writes table_wdata, which is all zero from reset until the
  // first ring request after the clear.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x128 u_sram (
      .clk    (clk),
      .enable (bank_enable[bank]),
      .write  (bank_write),
      .addr   (bank_row[bank]),
      .wdata  (table_wdata),
      .rdata  (bank_rdata[bank])
    );
  end

  // ------------------------------------------------------------------------
  // Rows of the last bank cycle
  // ------------------------------------------------------------------------

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (|bank_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_row <= bank_row;
  end

endmodule
