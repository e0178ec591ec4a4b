// ============================================================================
// tree_queue.sv
// Tree request queue of the walker
// ============================================================================

module tree_queue
  import p2mp_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [RES_W-1:0]    push_data,
  input  logic                pop,
  output logic                head_valid,
  output logic                head_hit,
  output logic [PTR_W-1:0]    head_root,
  output logic [SUBLSP_W-1:0] head_sublsp,
  output logic [HANDLE_W-1:0] head_handle,
  output logic                credit
);

  localparam int INDEX_W = 3;

  logic [RES_W-1:0]   entry [TREE_DEPTH];
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W:0]   count;
  logic [RES_W-1:0]   head_word;

  // Entries
  for (genvar i = 0; i < TREE_DEPTH; i++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [RES_W-1:0] word;

    assign load = push & (tail == INDEX_W'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head   <= '0;
      tail   <= '0;
      count  <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count  <= count + {3'b000, push} - {3'b000, pop};
      credit <= pop;
    end
  end

  // Head fields
  assign head_word   = entry[head];
  assign head_valid  = (count != '0);
  assign head_hit    = head_word[RES_HIT];
  assign head_root   = head_word[RES_ROOT +: PTR_W];
  assign head_sublsp = head_word[RES_SUBLSP +: SUBLSP_W];
  assign head_handle = head_word[RES_HANDLE +: HANDLE_W];

endmodule
