// ============================================================================
// ingress_queue.sv
// Ingress descriptor queue of the label slice
// ============================================================================

module ingress_queue #(
  parameter int INGRESS_DEPTH = 24
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_desc,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_desc
);

  function automatic int index_width(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int INDEX_W = index_width(INGRESS_DEPTH);
  localparam int COUNT_W = index_width(INGRESS_DEPTH + 1);

  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(INGRESS_DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL       = COUNT_W'(INGRESS_DEPTH);
  localparam logic [COUNT_W-1:0] ONE_SHORT  = COUNT_W'(INGRESS_DEPTH - 1);

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] count;
  logic               push;
  logic               room;

  logic [63:0]              entry       [INGRESS_DEPTH];
  logic [INGRESS_DEPTH-1:0] entry_write;
  logic [INGRESS_DEPTH-1:0] entry_clk;

  assign push = in_valid & in_ready;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  // in_desc arrives late, so it goes straight to the entry flops, and the
  // write enable is decoded from the registered write index alone.
  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_entry
    logic [63:0] word;

    assign entry_write[i] = push & (write_index == INDEX_W'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= in_desc;
    end

    assign entry[i] = word;
  end

  assign head_valid = (count != '0);

  // Explicit select, so that an index past the last entry has a defined value
  always_comb begin
    head_desc = '0;
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      if (read_index == INDEX_W'(i)) begin
        head_desc = entry[i];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pointers and fill level
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
    end else if (push) begin
      write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
    end else if (pop) begin
      read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (push != pop) begin
      count <= push ? count + 1'b1 : count - 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Ready flag
  // ------------------------------------------------------------------------

  // Room after this edge, with the late push only at the final select
  assign room = pop | (push ? (count < ONE_SHORT) : (count != FULL));

  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= room & ~hold;
    end
  end

endmodule
