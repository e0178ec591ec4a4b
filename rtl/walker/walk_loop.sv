// ============================================================================
// walk_loop.sv
// Next-address logic and stall control of the walk
// ============================================================================

module walk_loop
  import p2mp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  // Node banks
  input  logic [7:0][63:0]            bank_rdata,
  output logic [7:0]                  bank_enable,
  output logic [7:0]                  bank_write,
  output logic [7:0][7:0]             bank_addr,

  // Table access and clear
  input  logic [7:0]                  access_enable,
  input  logic                        access_write,
  input  logic [7:0]                  access_row,
  input  logic                        clearing,
  input  logic [7:0]                  clear_row,

  // Tree queue head
  input  logic                        head_valid,
  input  logic                        head_hit,
  input  logic [PTR_W-1:0]            head_root,
  input  logic [SUBLSP_W-1:0]         head_sublsp,
  input  logic [HANDLE_W-1:0]         head_handle,
  output logic                        pop,

  // Failure map and egress credits
  input  logic [63:0]                 fail_map,
  input  logic                        copy_credit,

  // Consumed node
  output logic                        list_consume,
  output logic                        bypass_consume,
  output logic                        miss_consume,
  output logic [63:0]                 node_word,
  output logic                        node_failed,
  output logic                        node_take_bypass,
  output logic                        node_last,
  output logic                        at_limit,
  output logic [PTR_W-1:0]            node_pointer,
  output logic [HANDLE_W-1:0]         walk_handle,
  output logic [SUBLSP_W-1:0]         walk_sublsp,
  output logic [LABEL_W-1:0]          kept_label,
  output logic                        kept_last
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [63:0]       fail_map_q;
  logic              copy_credit_q;
  logic [63:0]       snapshot;

  logic              slot_active;
  logic              slot_bypass;
  logic              slot_miss;
  logic              data_ready;
  logic [PTR_W-1:0]  current_pointer;
  logic [2:0]        current_bank;

  logic [PTR_W-1:0]  kept_sibling;
  logic [PTR_W-1:0]  list_count;
  logic [2:0]        credit_count;

  always_ff @(posedge clk) begin
    fail_map_q <= fail_map;
  end

  assign current_bank = current_pointer[2:0];
  assign node_pointer = current_pointer;

  // --------------------------------------------------------------------------
  // Stall control, from registers only
  // --------------------------------------------------------------------------

  logic       node_slot;
  logic       table_go;
  logic       collision;
  logic       credit_ok;
  logic       consume;
  logic       idle_issue;
  logic       early_root;
  logic       early_sibling;
  logic       stall_reread;
  logic       root_read;
  logic       early_read;
  logic [PTR_W-1:0] early_pointer;

  assign node_slot      = slot_active & !slot_miss;
  assign table_go       = |access_enable;
  assign collision      = node_slot & access_enable[current_bank];
  assign credit_ok      = (credit_count != 3'd0) | copy_credit_q;
  assign consume        = slot_active & data_ready & credit_ok & !table_go;
  assign list_consume   = consume & !slot_bypass & !slot_miss;
  assign bypass_consume = consume & slot_bypass;
  assign miss_consume   = consume & slot_miss;
  assign idle_issue     = !slot_active & !clearing & !table_go;
  assign early_root     = (bypass_consume & kept_last) | miss_consume | idle_issue;
  assign early_sibling  = bypass_consume & !kept_last;
  assign stall_reread   = node_slot & !consume & !collision;
  assign root_read      = head_valid & head_hit;

  always_comb begin
    if (early_root) begin
      early_read    = root_read;
      early_pointer = head_root;
    end else if (early_sibling) begin
      early_read    = 1'b1;
      early_pointer = kept_sibling;
    end else begin
      early_read    = stall_reread;
      early_pointer = current_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // Candidates, one per bank
  // --------------------------------------------------------------------------

  logic [7:0]             candidate_failed;
  logic [7:0]             candidate_bypass;
  logic [7:0]             candidate_last;
  logic [7:0]             candidate_end;
  logic [7:0][PTR_W-1:0]  candidate_pointer;

  for (genvar b = 0; b < 8; b++) begin : g_candidate
    node_candidate u_candidate (
      .link           (bank_rdata[b][NODE_LINK +: LINK_W]),
      .sibling        (bank_rdata[b][NODE_SIBLING +: PTR_W]),
      .bypass         (bank_rdata[b][NODE_BYPASS +: PTR_W]),
      .last           (bank_rdata[b][NODE_LAST]),
      .has_bypass     (bank_rdata[b][NODE_HAS_BYP]),
      .fail_snapshot  (snapshot),
      .at_limit       (at_limit),
      .failed         (candidate_failed[b]),
      .take_bypass    (candidate_bypass[b]),
      .effective_last (candidate_last[b]),
      .list_end       (candidate_end[b]),
      .next_pointer   (candidate_pointer[b])
    );
  end

  // --------------------------------------------------------------------------
  // Pin channels, two banks each
  // --------------------------------------------------------------------------

  logic [7:0] override_enable;
  logic [7:0] override_write;
  logic [7:0] override_row;

  assign override_enable = {8{clearing}} | access_enable;
  assign override_write  = {8{clearing}} | (access_enable & {8{access_write}});
  assign override_row    = clearing ? clear_row : access_row;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    walk_channel #(
      .FIRST_BANK (2 * c)
    ) u_channel (
      .clk               (clk),
      .candidate_pointer (candidate_pointer),
      .candidate_end     (candidate_end),
      .list_consume      (list_consume),
      .root_read         (root_read),
      .root_pointer      (head_root),
      .early_read        (early_read),
      .early_pointer     (early_pointer),
      .override_enable   (override_enable[2*c +: 2]),
      .override_write    (override_write[2*c +: 2]),
      .override_row      (override_row),
      .bank_enable       (bank_enable[2*c +: 2]),
      .bank_write        (bank_write[2*c +: 2]),
      .bank_addr         (bank_addr[2*c +: 2])
    );
  end

  // --------------------------------------------------------------------------
  // Central copy of the next read, for the walk state
  // --------------------------------------------------------------------------

  logic             selected_end;
  logic [PTR_W-1:0] walk_pointer;
  logic             want_root;
  logic             pop_hit;
  logic             advance_list;
  logic             produce;

  assign node_word        = bank_rdata[current_bank];
  assign node_failed      = candidate_failed[current_bank];
  assign node_take_bypass = candidate_bypass[current_bank];
  assign node_last        = candidate_last[current_bank];
  assign selected_end     = candidate_end[current_bank];

  assign walk_pointer = !list_consume ? early_pointer :
                        selected_end  ? head_root     :
                                        candidate_pointer[current_bank];

  assign want_root    = (list_consume & selected_end) | early_root;
  assign pop          = want_root & head_valid;
  assign pop_hit      = pop & head_hit;
  assign advance_list = list_consume & !selected_end;
  assign produce      = miss_consume | bypass_consume | (list_consume & !node_take_bypass);

  // --------------------------------------------------------------------------
  // Slot of the read in flight
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_active <= 1'b0;
      slot_bypass <= 1'b0;
      slot_miss   <= 1'b0;
      data_ready  <= 1'b0;
    end else begin
      data_ready <= !collision;
      if (want_root) begin
        slot_active <= head_valid;
        slot_bypass <= 1'b0;
        slot_miss   <= head_valid & !head_hit;
      end else if (advance_list) begin
        slot_active <= 1'b1;
        slot_bypass <= node_take_bypass;
        slot_miss   <= 1'b0;
      end else if (early_sibling) begin
        slot_active <= 1'b1;
        slot_bypass <= 1'b0;
        slot_miss   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    current_pointer <= walk_pointer;
  end

  // --------------------------------------------------------------------------
  // Walk-length count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_count <= '0;
      at_limit   <= 1'b0;
    end else if (pop_hit) begin
      list_count <= '0;
      at_limit   <= 1'b0;
    end else if (list_consume) begin
      list_count <= list_count + 1'b1;
      at_limit   <= (list_count == PTR_W'(WALK_LIMIT - 2));
    end
  end

  // --------------------------------------------------------------------------
  // Egress credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_credit_q <= 1'b0;
      credit_count  <= 3'(EGRESS_DEPTH);
    end else begin
      copy_credit_q <= copy_credit;
      credit_count  <= credit_count + {2'b00, copy_credit_q} - {2'b00, produce};
    end
  end

  // --------------------------------------------------------------------------
  // Tree context, loaded when a tree leaves the queue
  // --------------------------------------------------------------------------

  logic snapshot_clk;
  logic tree_clk;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (pop_hit),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= fail_map_q;
  end

  clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    walk_handle <= head_handle;
    walk_sublsp <= head_sublsp;
  end

  // --------------------------------------------------------------------------
  // Kept state of a bypassed branch
  // --------------------------------------------------------------------------

  // Loaded on every list node, so the enable stays off the read-data path.
  // Only the bypass read that follows a failed node uses it.
  logic kept_clk;

  clock_gate u_kept_gate (
    .clk       (clk),
    .enable    (list_consume),
    .scan_en   (scan_en),
    .gated_clk (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_label   <= node_word[NODE_LABEL +: LABEL_W];
    kept_sibling <= node_word[NODE_SIBLING +: PTR_W];
    kept_last    <= node_last;
  end

endmodule
