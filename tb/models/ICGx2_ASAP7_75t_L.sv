// ============================================================================
// ICGx2_ASAP7_75t_L.sv
// Latch-based clock gate model with test enable
// ============================================================================

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Transparent while the clock is low, so the enable is held over the high phase
  always_latch begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
