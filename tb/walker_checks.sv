// ============================================================================
// walker_checks.sv
// Rules checked at the walker's own ports
// ============================================================================

module walker_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        tree_valid,
  input logic        tree_credit,
  input logic        copy_valid,
  input logic        cfg_req_valid,
  input logic        cfg_req_write,
  input logic        cfg_rsp_valid,
  input logic [31:0] cfg_rsp_data,
  input logic        cfg_busy
);

  import p2mp_tb_pkg::*;

  logic   reset_seen    = 1'b0;
  logic   armed         = 1'b0;
  logic   write_pending = 1'b0;
  logic   busy_before   = 1'b0;
  longint clear_cycles  = 0;
  longint clear_trees   = 0;
  longint write_answers = 0;

  // Outputs are judged from the second edge after the first reset sample,
  // because the walker registers its reset once more inside.
  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
    armed      <= reset_seen;
  end

  // Write responses
  always @(posedge clk) begin
    if (cfg_req_valid)
      write_pending <= cfg_req_write;
    if (armed && cfg_rsp_valid && write_pending) begin
      write_answers <= write_answers + 1;
      if (cfg_rsp_data !== 32'h0000_0000)
        fail($sformatf("walker answered a write with data %08h, expected 0", cfg_rsp_data));
    end
  end

  // Table clear
  always @(posedge clk) begin
    busy_before <= cfg_busy;
    if (armed && cfg_busy) begin
      clear_cycles <= clear_cycles + 1;
      if (tree_valid)
        clear_trees <= clear_trees + 1;
      if (copy_valid)
        fail("walker sent a copy during its table clear");
    end
    if (armed && busy_before && tree_credit)
      fail("walker took a tree from its queue during its table clear");
    if (armed && busy_before && !cfg_busy) begin
      $display("walker clear ended: busy %0d cycles, %0d trees offered, %0d write responses so far",
               clear_cycles, clear_trees, write_answers);
      clear_cycles <= 0;
      clear_trees  <= 0;
    end
  end

endmodule
