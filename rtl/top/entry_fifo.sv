// ============================================================================
// entry_fifo.sv
// Register FIFO with one clock gate per entry
// ============================================================================

module entry_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam logic [2:0] LAST_SLOT = 3'(DEPTH - 1);

  logic [2:0]       count;
  logic [2:0]       read_slot;
  logic [2:0]       write_slot;
  logic [WIDTH-1:0] entry [DEPTH];

  // Slots and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      read_slot  <= '0;
      write_slot <= '0;
    end else begin
      if (push)
        write_slot <= (write_slot == LAST_SLOT) ? 3'd0 : write_slot + 3'd1;
      if (pop)
        read_slot <= (read_slot == LAST_SLOT) ? 3'd0 : read_slot + 3'd1;
      if (push && !pop)
        count <= count + 3'd1;
      else if (pop && !push)
        count <= count - 3'd1;
    end
  end

  assign empty = (count == 3'd0);

  // Entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : entry_slot
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_slot == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_data;
    end

    assign entry[slot] = stored;
  end

  // Head select
  always_comb begin
    head_data = entry[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_slot == 3'(slot))
        head_data = entry[slot];
    end
  end

endmodule
