// ============================================================================
// p2mp_tb.sv
// Self-checking testbench of the replication engine
// ============================================================================

`timescale 1ns/1ps

module p2mp_tb;

  import p2mp_model_pkg::*;
  import p2mp_tb_pkg::*;

  localparam int OP_READ   = 0;
  localparam int OP_WRITE  = 1;
  localparam int TOP       = 5;
  localparam int ST_OK     = 0;
  localparam int ST_BUSY   = 1;
  localparam int ST_ABORT  = 2;
  localparam int ST_BAD    = 3;

  // Edge that raises every ingN_ready after a core reset, counted from rst_n
  localparam int READY_EDGE = 275;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real   period_ns;
  real   ring_period_ns;
  string test_name;
  string revision_name;
  bit    random_nodes;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ing_valid [4];
  logic         ing_ready [4];
  logic [63:0]  ing_desc  [4];
  logic         egr_valid;
  logic         egr_ready;
  logic [79:0]  egr_desc;
  logic [63:0]  fail_map;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  p2mp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ing0_valid     (ing_valid[0]),
    .ing0_ready     (ing_ready[0]),
    .ing0_desc      (ing_desc[0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_ready     (ing_ready[1]),
    .ing1_desc      (ing_desc[1]),
    .ing2_valid     (ing_valid[2]),
    .ing2_ready     (ing_ready[2]),
    .ing2_desc      (ing_desc[2]),
    .ing3_valid     (ing_valid[3]),
    .ing3_ready     (ing_ready[3]),
    .ing3_desc      (ing_desc[3]),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_desc       (egr_desc),
    .fail_map       (fail_map),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ingress_driver u_ing0 (.clk(clk), .slice(2'd0), .ready(ing_ready[0]), .valid(ing_valid[0]), .desc(ing_desc[0]));
  ingress_driver u_ing1 (.clk(clk), .slice(2'd1), .ready(ing_ready[1]), .valid(ing_valid[1]), .desc(ing_desc[1]));
  ingress_driver u_ing2 (.clk(clk), .slice(2'd2), .ready(ing_ready[2]), .valid(ing_valid[2]), .desc(ing_desc[2]));
  ingress_driver u_ing3 (.clk(clk), .slice(2'd3), .ready(ing_ready[3]), .valid(ing_valid[3]), .desc(ing_desc[3]));

  egress_sink u_egress (.clk(clk), .valid(egr_valid), .desc(egr_desc), .ready(egr_ready));

  ring_host u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    // The ring runs at its own 10 ns where a run checks the ring, else at
    // 2.9 ns to keep table loads short; +ring_period_ns sets it, as the
    // power workload does to load its tables at the signed-off 10 ns.
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = test_name == "ring" || test_name == "ring_reset" ? 10.0 : 2.9;
    random_nodes   = test_name != "ring" && test_name != "limit";
    if (!$value$plusargs("revision=%s", revision_name))
      revision_name = "base";
    eco_revision = revision_name == "eco";
  end

  initial begin
    clk = 1'b0;
    #(0.1);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock starts at an odd offset to stay unrelated to clk
  initial begin
    ring_clk = 1'b0;
    #(0.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Ingress tasks
  // ==========================================================================

  task automatic send(int slice, bit [63:0] desc);
    case (slice)
      0:       u_ing0.send(desc);
      1:       u_ing1.send(desc);
      2:       u_ing2.send(desc);
      default: u_ing3.send(desc);
    endcase
  endtask

  task automatic send_either(int slice, bit [63:0] desc, lookup_t other);
    case (slice)
      0:       u_ing0.send_either(desc, other);
      1:       u_ing1.send_either(desc, other);
      2:       u_ing2.send_either(desc, other);
      default: u_ing3.send_either(desc, other);
    endcase
  endtask

  function automatic int queued();
    return u_ing0.waiting() + u_ing1.waiting() + u_ing2.waiting() + u_ing3.waiting();
  endfunction

  task automatic set_hold(bit value);
    u_ing0.hold = value;
    u_ing1.hold = value;
    u_ing2.hold = value;
    u_ing3.hold = value;
  endtask

  task automatic set_valid_percent(int percent);
    u_ing0.valid_percent = percent;
    u_ing1.valid_percent = percent;
    u_ing2.valid_percent = percent;
    u_ing3.valid_percent = percent;
  endtask

  task automatic drop_queued();
    u_ing0.drop_all();
    u_ing1.drop_all();
    u_ing2.drop_all();
    u_ing3.drop_all();
  endtask

  task automatic set_fail_map(bit [63:0] value);
    @(negedge clk);
    fail_map = value;
    note_fail_map(cycle + 1, value);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Every packet out, within a time-out
  task automatic drain(int limit_cycles);
    int waited;
    waited = 0;
    while ((queued() != 0 || outstanding() != 0) && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (queued() != 0 || outstanding() != 0)
      fail($sformatf("%0d descriptors not sent and %0d packets not complete after %0d cycles",
                     queued(), outstanding(), limit_cycles));
    wait_cycles(20);
  endtask

  // ==========================================================================
  // Ring access tasks
  // ==========================================================================

  function automatic bit [13:0] bucket_address(int bank, int row);
    return 14'h2000 | (14'(bank) << 8) | 14'(row);
  endfunction

  function automatic bit [13:0] node_address(int pointer);
    return 14'h2000 | 14'(pointer);
  endfunction

  task automatic reg_read(int target, int index, output bit [31:0] value);
    int        status;
    bit [31:0] none[$];
    bit [31:0] data[$];
    u_ring.request(target, OP_READ, 14'(index), none, 1, status, data);
    check(status == ST_OK, $sformatf("register read %0d/%0d status %0d", target, index, status));
    value = data[0];
  endtask

  task automatic reg_write(int target, int index, bit [31:0] value);
    int        status;
    bit [31:0] words[$];
    bit [31:0] data[$];
    words.push_back(value);
    u_ring.request(target, OP_WRITE, 14'(index), words, 0, status, data);
    check(status == ST_OK, $sformatf("register write %0d/%0d status %0d", target, index, status));
  endtask

  task automatic reg_expect(int target, int index, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(target, index, value);
    check(value == expected, $sformatf("%s of target %0d: read %08h, model %08h", name, target, value, expected));
  endtask

  task automatic slice_write(int slice, int bank, int row, bit [127:0] word, output int status);
    bit [31:0] words[$];
    bit [31:0] data[$];
    for (int beat = 0; beat < 4; beat++)
      words.push_back(word[32 * beat +: 32]);
    u_ring.request(slice, OP_WRITE, bucket_address(bank, row), words, 0, status, data);
    if (status == ST_OK)
      bucket[slice][bank][row] = word;
  endtask

  task automatic slice_write_ok(int slice, int bank, int row, bit [127:0] word);
    int status;
    slice_write(slice, bank, row, word, status);
    check(status == ST_OK, $sformatf("slice %0d bucket write status %0d", slice, status));
  endtask

  task automatic slice_read(int slice, int bank, int row, output int status, output bit [127:0] word);
    bit [31:0] none[$];
    bit [31:0] data[$];
    lookup_t   parity;
    u_ring.request(slice, OP_READ, bucket_address(bank, row), none, 4, status, data);
    word = {data[3], data[2], data[1], data[0]};
    if (status == ST_OK) begin
      parity = bucket_read_check(slice, bank, row);
      if (parity.parity_error)
        note_slice_error(slice, parity.first_error);
    end
  endtask

  task automatic slice_read_check(int slice, int bank, int row);
    int         status;
    bit [127:0] word;
    slice_read(slice, bank, row, status, word);
    check(status == ST_OK, $sformatf("slice %0d bucket read status %0d", slice, status));
    check(word == bucket[slice][bank][row],
          $sformatf("slice %0d bank %0d row %0d read %032h, model %032h", slice, bank, row, word,
                    bucket[slice][bank][row]));
  endtask

  task automatic node_write(int pointer, bit [63:0] word, output int status);
    bit [31:0] words[$];
    bit [31:0] data[$];
    words.push_back(word[31:0]);
    words.push_back(word[63:32]);
    u_ring.request(WALKER, OP_WRITE, node_address(pointer), words, 0, status, data);
    if (status == ST_OK)
      node[pointer] = word;
  endtask

  task automatic node_write_ok(int pointer, bit [63:0] word);
    int status;
    node_write(pointer, word, status);
    check(status == ST_OK, $sformatf("node %0d write status %0d", pointer, status));
  endtask

  task automatic node_read(int pointer, output int status, output bit [63:0] word);
    bit [31:0] none[$];
    bit [31:0] data[$];
    u_ring.request(WALKER, OP_READ, node_address(pointer), none, 2, status, data);
    word = {data[1], data[0]};
    if (status == ST_OK)
      note_node_read(11'(pointer));
  endtask

  task automatic node_read_check(int pointer);
    int        status;
    bit [63:0] word;
    node_read(pointer, status, word);
    check(status == ST_OK, $sformatf("node %0d read status %0d", pointer, status));
    check(word == node[pointer], $sformatf("node %0d read %016h, model %016h", pointer, word, node[pointer]));
  endtask

  // Counters and first errors of every partition against the model
  task automatic check_registers();
    for (int s = 0; s < SLICES; s++) begin
      reg_expect(s, 0, {16'h0, slice_parity_errors[s]}, "PARITY_ERRORS");
      reg_expect(s, 1, slice_first_error[s], "FIRST_ERROR");
    end
    reg_expect(WALKER, 0, {31'h0, walker_unprotected_drop}, "STATUS");
    reg_expect(WALKER, 1, {16'h0, walker_parity_errors}, "PARITY_ERRORS");
    reg_expect(WALKER, 2, {16'h0, walker_limit_errors}, "LIMIT_ERRORS");
    reg_expect(WALKER, 3, walker_first_error, "FIRST_ERROR");
  endtask

  task automatic clear_error_registers();
    for (int s = 0; s < SLICES; s++) begin
      reg_write(s, 0, 32'h1234);
      reg_write(s, 1, 32'hFFFF_FFFF);
    end
    reg_write(WALKER, 1, 32'h1);
    reg_write(WALKER, 2, 32'h0);
    reg_write(WALKER, 3, 32'h8000_0000);
    clear_registers(1'b0);
  endtask

  // Register write that clears one register, in the model as well
  task automatic clear_one(int target, int index, bit [31:0] value);
    reg_write(target, index, value);
    if (target < SLICES && index == 0)
      slice_parity_errors[target] = '0;
    if (target < SLICES && index == 1)
      slice_first_error[target] = '0;
    if (target == WALKER && index == 1)
      walker_parity_errors = '0;
    if (target == WALKER && index == 2)
      walker_limit_errors = '0;
    if (target == WALKER && index == 3)
      walker_first_error = '0;
    if (target == WALKER && index == 0 && value[0])
      walker_unprotected_drop = 1'b0;
  endtask

  function automatic bit [31:0] model_register(int target, int index);
    if (target < SLICES)
      return index == 0 ? {16'h0, slice_parity_errors[target]} : slice_first_error[target];
    case (index)
      0:       return {31'h0, walker_unprotected_drop};
      1:       return {16'h0, walker_parity_errors};
      2:       return {16'h0, walker_limit_errors};
      3:       return walker_first_error;
      default: return 32'h0;
    endcase
  endfunction

  // Error registers of one partition, indexes 0 and 1 of a slice, 1 to 3 of the walker
  task automatic check_partition_registers(int target);
    for (int index = target == WALKER ? 1 : 0; index <= (target == WALKER ? 3 : 1); index++)
      reg_expect(target, index, model_register(target, index), $sformatf("register %0d", index));
  endtask

  // ==========================================================================
  // Table contents
  // ==========================================================================

  int         next_node;
  bit [10:0]  tree_root[$];
  int         tree_size[$];
  bit [19:0]  key_label [SLICES][$];
  bit [11:0]  key_iface [SLICES][$];
  bit [63:0]  failed_links;

  function automatic bit [19:0] random_label();
    return 20'($urandom_range(20'hFFFFF, 1));
  endfunction

  // Nodes at random over the table, or in order where a run needs neighbours
  bit         node_used [int];
  int         used_nodes[$];

  function automatic void take_node(int pointer);
    node_used[pointer] = 1'b1;
    used_nodes.push_back(pointer);
  endfunction

  function automatic int alloc_node();
    int pointer;
    if (random_nodes) begin
      do
        pointer = $urandom_range(NODES - 1, 8);
      while (node_used.exists(pointer));
    end else begin
      while (node_used.exists(next_node))
        next_node++;
      pointer   = next_node;
      next_node = next_node + 1;
    end
    take_node(pointer);
    return pointer;
  endfunction

  // Node in one bank, at a row of the upper half (pointer 1024 and above) or the lower
  function automatic int alloc_in_bank(int bank, bit upper = 1'b0, bit any_row = 1'b1);
    int pointer;
    do begin
      if (any_row)
        pointer = NODE_BANKS * $urandom_range(ROWS - 1, 1) + bank;
      else if (upper)
        pointer = NODE_BANKS * $urandom_range(ROWS - 1, ROWS / 2) + bank;
      else
        pointer = NODE_BANKS * $urandom_range(ROWS / 2 - 1, 1) + bank;
    end while (node_used.exists(pointer));
    take_node(pointer);
    return pointer;
  endfunction

  // One tree from its links, with bypass links of -1 for none
  task automatic add_tree(int links[$], int bypass_links[$], output bit [10:0] root);
    int        pointers[$];
    int        bypasses[$];
    bit [63:0] word;
    foreach (links[i])
      pointers.push_back(alloc_node());
    foreach (links[i])
      bypasses.push_back(bypass_links[i] >= 0 ? alloc_node() : 0);
    foreach (links[i]) begin
      bit last;
      last = i == links.size() - 1;
      // The last node points back at the root, so a walk that goes past it shows
      word = make_node(6'(links[i]), random_label(), last ? 11'(pointers[0]) : 11'(pointers[i + 1]),
                       11'(bypasses[i]), last, bypass_links[i] >= 0);
      node_write_ok(pointers[i], word);
      if (bypass_links[i] >= 0) begin
        // Unused fields of a bypass node hold values that must not matter
        word = make_node(6'(bypass_links[i]), random_label(), 11'(pointers[0]), 11'(pointers[0]),
                         $urandom_range(1), $urandom_range(1));
        node_write_ok(bypasses[i], word);
      end
    end
    root = 11'(pointers[0]);
    tree_root.push_back(root);
    tree_size.push_back(links.size());
  endtask

  // One list through every ordered pair of node banks twice, first into
  // rows of the upper half, then into the lower. The banks follow the
  // prefer-largest de Bruijn order, which holds each pair once and ends in
  // bank 0 again.
  task automatic add_bank_tour(output bit [10:0] root);
    int        banks[$];
    int        pointers[$];
    bit [63:0] pair_used;
    int        pairs;
    bit [63:0] word;

    banks.push_back(0);
    for (int step = 0; step < NODE_BANKS * NODE_BANKS; step++) begin
      int next;
      next = -1;
      for (int b = NODE_BANKS - 1; b >= 0; b--)
        if (next < 0 && !pair_used[NODE_BANKS * banks[$] + b])
          next = b;
      if (next >= 0) begin
        pair_used[NODE_BANKS * banks[$] + next] = 1'b1;
        banks.push_back(next);
      end
    end
    pairs = $countones(pair_used);
    check(pairs == NODE_BANKS * NODE_BANKS && banks[$] == 0,
          $sformatf("bank tour holds %0d bank pairs and ends in bank %0d", pairs, banks[$]));

    // Root in the lower half, so the first pass enters the upper half
    pointers.push_back(alloc_in_bank(0, 1'b0, 1'b0));
    for (int pass = 0; pass < 2; pass++)
      for (int i = 1; i < banks.size(); i++)
        pointers.push_back(alloc_in_bank(banks[i], pass == 0, 1'b0));
    foreach (pointers[i]) begin
      bit last;
      last = i == pointers.size() - 1;
      word = make_node(6'($urandom_range(63)), random_label(), last ? 11'(pointers[0]) : 11'(pointers[i + 1]),
                       11'h0, last, 1'b0);
      node_write_ok(pointers[i], word);
    end
    root = 11'(pointers[0]);
    tree_root.push_back(root);
    tree_size.push_back(pointers.size());
  endtask

  // Protected branches on every link, eight trees of eight
  task automatic add_link_spread(output bit [10:0] roots[8]);
    int links[$];
    int bypass_links[$];
    for (int t = 0; t < 8; t++) begin
      links.delete();
      bypass_links.delete();
      for (int i = 0; i < 8; i++) begin
        links.push_back(8 * t + (3 * i + t) % 8);
        bypass_links.push_back($urandom_range(63));
      end
      add_tree(links, bypass_links, roots[t]);
    end
  endtask

  task automatic add_random_tree(int branches, int failed_percent, int bypass_percent);
    int        links[$];
    int        bypass_links[$];
    bit [10:0] root;
    int        failed[$];
    foreach (failed_links[l])
      if (failed_links[l])
        failed.push_back(l);
    for (int i = 0; i < branches; i++) begin
      if ($urandom_range(99) < failed_percent)
        links.push_back(failed[$urandom_range(failed.size() - 1)]);
      else
        links.push_back($urandom_range(63));
      if ($urandom_range(99) < bypass_percent)
        bypass_links.push_back($urandom_range(99) < 25 ? failed[$urandom_range(failed.size() - 1)]
                                                       : $urandom_range(63));
      else
        bypass_links.push_back(-1);
    end
    add_tree(links, bypass_links, root);
  endtask

  task automatic add_context(int slice, bit [19:0] label, bit [11:0] iface, bit [15:0] sublsp,
                             bit [10:0] root, bit bad_parity);
    place_t     place;
    bit [127:0] word;
    bit [63:0]  context_word;
    // Spread contexts over the four banks, so that every row hash is used
    place = find_place(slice, label, iface, $urandom_range(BANKS - 1));
    if (!place.found || key_present(slice, label, iface))
      return;
    context_word = make_context(1'b1, label, iface, sublsp, root);
    if (bad_parity)
      context_word[63] = ~context_word[63];
    word = bucket[slice][place.bank][place.row];
    word[64 * place.half +: 64] = context_word;
    slice_write_ok(slice, place.bank, place.row, word);
    key_label[slice].push_back(label);
    key_iface[slice].push_back(iface);
  endtask

  task automatic add_random_contexts(int per_slice);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < per_slice; k++)
        add_context(s, random_label(), 12'($urandom_range(4095)), 16'($urandom),
                    tree_root[$urandom_range(tree_root.size() - 1)], 1'b0);
  endtask

  function automatic bit [63:0] hit_desc(int slice);
    int k;
    k = $urandom_range(key_label[slice].size() - 1);
    return make_desc(key_label[slice][k], key_iface[slice][k], new_handle(slice));
  endfunction

  function automatic bit [63:0] miss_desc(int slice);
    bit [19:0] label;
    bit [11:0] iface;
    do begin
      label = random_label();
      iface = 12'($urandom_range(4095));
    end while (key_present(slice, label, iface));
    return make_desc(label, iface, new_handle(slice));
  endfunction

  task automatic traffic(int per_slice, int hit_percent);
    for (int i = 0; i < per_slice; i++)
      for (int s = 0; s < SLICES; s++)
        send(s, $urandom_range(99) < hit_percent && key_label[s].size() != 0 ? hit_desc(s) : miss_desc(s));
  endtask

  // Table lists of the bench, emptied when a core reset clears the tables
  task automatic forget_tables();
    for (int s = 0; s < SLICES; s++) begin
      key_label[s].delete();
      key_iface[s].delete();
    end
    tree_root.delete();
    tree_size.delete();
    next_node = 8;
    used_nodes.delete();
    node_used.delete();
  endtask

  // Common set-up of failed links, trees and contexts
  task automatic standard_tables(int trees, int max_branches, int contexts);
    failed_links = '0;
    failed_links[5]  = 1'b1;
    failed_links[9]  = 1'b1;
    failed_links[17] = 1'b1;
    failed_links[33] = 1'b1;
    failed_links[40] = 1'b1;
    set_fail_map(failed_links);
    for (int t = 0; t < trees; t++)
      add_random_tree(1 + $urandom_range(max_branches - 1), 30, 40);
    add_random_contexts(contexts);
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  // Ready may not rise before a 16-cycle reset and the 256-cycle clear
  task automatic wait_ready(longint rise_cycle, longint earliest, int limit);
    while (!(ing_ready[0] === 1'b1 && ing_ready[1] === 1'b1 && ing_ready[2] === 1'b1 &&
             ing_ready[3] === 1'b1) && cycle - rise_cycle < limit) begin
      check(egr_valid === 1'b0, "egr_valid during reset or clear");
      for (int s = 0; s < SLICES; s++)
        check(ing_ready[s] !== 1'b1 || cycle >= earliest,
              $sformatf("ing%0d_ready high %0d cycles before the clear can end", s, earliest - cycle));
      @(negedge clk);
    end
    check(cycle - rise_cycle <= 300,
          $sformatf("ingress ready %0d cycles after the reset, limit 300", cycle - rise_cycle));
  endtask

  task automatic power_up();
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    fail_map      = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    failed_links  = '0;
    next_node     = 8;
    egress_mode   = 0;
    egress_ready_percent = 100;
    core_in_reset = 1'b1;
    note_fail_map(0, '0);
    clear_tables();
    clear_registers();
    repeat (20) @(negedge clk);
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    rst_n      = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    monitors_on = 1'b1;
    wait_ready(cycle, cycle + 256, 400);
    core_in_reset = 1'b0;
    wait_cycles(40);
  endtask

  // Core reset alone, with the checks of the reset and clear phases
  task automatic core_reset(real low_ns, bit [63:0] held_desc, bit hold_desc, int slice_for_desc,
                            output longint ready_cycle);
    longint start;
    longint rise;
    longint released;
    set_hold(1'b1);
    drop_queued();
    @(negedge clk);
    #(0.05);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    start = cycle;
    monitors_on_egress(1'b0);
    #(low_ns);
    rst_n = 1'b1;
    released = cycle;
    @(negedge clk);
    rise = cycle;

    // Ports stop within the reset synchronizer and its register stages
    while (cycle < start + 4)
      @(negedge clk);
    flush();
    clear_tables();
    clear_registers();
    for (int s = 0; s < SLICES; s++)
      check(ing_ready[s] === 1'b0, $sformatf("ing%0d_ready high in core reset", s));
    if (hold_desc) begin
      send(slice_for_desc, held_desc);
    end
    set_hold(1'b0);
    // No port ready before the specified edge, and every port ready at it
    wait_ready(rise, released + READY_EDGE, 400);
    check(cycle - released == READY_EDGE,
          $sformatf("ingress ready at edge %0d after rst_n rose, specified %0d", cycle - released, READY_EDGE));
    ready_cycle   = cycle;
    core_in_reset = 1'b0;
    monitors_on_egress(1'b1);
  endtask

  task automatic monitors_on_egress(bit value);
    if (value)
      egress_mode = 0;
    else
      egress_mode = 2;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // One key in several places, the lowest-numbered candidate wins
  task automatic duplicate_key(int slice, bit [19:0] label, bit [11:0] iface);
    bit [31:0]  key;
    bit [127:0] word;
    int         row;
    key = key_of(label, iface);
    for (int b = BANKS - 1; b >= 1; b--) begin
      row  = row_hash(b, key);
      word = {make_context(1'b1, label, iface, 16'(16 * b + 1), tree_root[(2 * b + 1) % tree_root.size()]),
              make_context(1'b1, label, iface, 16'(16 * b), tree_root[(2 * b) % tree_root.size()])};
      if (b == 3)
        word[63:0] = make_context(1'b1, label ^ 20'h1, iface, 16'h3, tree_root[0]);
      slice_write_ok(slice, b, row, word);
    end
    for (int i = 0; i < 3; i++)
      send(slice, make_desc(label, iface, new_handle(slice)));
    drain(500);
    row  = row_hash(1, key);
    word = bucket[slice][1][row];
    word[63:0] = make_context(1'b0, label, iface, 16'h0, 11'h0);
    slice_write_ok(slice, 1, row, word);
    for (int i = 0; i < 3; i++)
      send(slice, make_desc(label, iface, new_handle(slice)));
    drain(500);
  endtask

  task automatic run_smoke();
    standard_tables(6, 4, 4);
    duplicate_key(1, 20'h0D0D0, 12'h0D0);
    duplicate_key(3, 20'h0E0E0, 12'h0E0);
    set_valid_percent(30);
    traffic(12, 80);
    drain(5000);
    for (int s = 0; s < SLICES; s++)
      slice_read_check(s, s, 7);
    node_read_check(tree_root[0]);
  endtask

  task automatic run_workload();
    bit [10:0] root;
    int     per_slice;
    longint cycles;
    real    figure;
    standard_tables(24, 8, 16);
    add_bank_tour(root);
    add_context(0, random_label(), 12'($urandom_range(4095)), 16'($urandom), root, 1'b0);
    per_slice = 1100;
    traffic(per_slice, 85);

    // Window opens once the walker is busy and closes before the queues run dry
    while (packets_done < 60)
      @(negedge clk);
    timing_check   = 1'b1;
    fairness_check = 1'b1;
    for (int phase = 0; queued() + outstanding() > 64; phase++) begin
      wait_cycles(997);
      if (queued() + outstanding() > 64) begin
        bit [63:0] map;
        map = failed_links;
        map[$urandom_range(63)] = 1'b1;
        if (phase % 2 == 1)
          map = failed_links;
        set_fail_map(map);
      end
    end
    timing_check   = 1'b0;
    fairness_check = 1'b0;
    cycles = last_transfer - window_start;
    check(cycles >= 10000, $sformatf("workload window of %0d cycles, needs 10000", cycles));
    figure = cycles > 0 ? real'(window_slots) / real'(cycles) : 0.0;
    $display("FIGURE walk_reads_per_cycle %0.4f", figure);
    $display("FIGURE cycles %0d", cycles);
    drain(20000);
  endtask

  task automatic run_latency();
    standard_tables(8, 4, 6);
    latency_check = 1'b1;
    for (int i = 0; i < 48; i++) begin
      int slice;
      slice = i % 4;
      send(slice, i % 5 == 4 ? miss_desc(slice) : hit_desc(slice));
      drain(200);
      wait_cycles(12);
    end
    latency_check = 1'b0;
    check(latency_count >= 40, "latency run measured too few packets");
    $display("FIGURE first_copy_latency_cycles %0d", latency_max);
  endtask

  // Descriptors a slice accepts until its ready falls, then none for 100 cycles
  task automatic count_until_full(int slice, longint base, output longint held);
    int waited;
    waited = 0;
    while (ing_ready[slice] !== 1'b0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    held = packets_accepted[slice] - base;
    check(ing_ready[slice] === 1'b0, $sformatf("slice %0d queue never full against a stalled egress", slice));
    wait_cycles(100);
    check(packets_accepted[slice] - base == held,
          $sformatf("slice %0d took %0d descriptors after its ready fell", slice, packets_accepted[slice] - base - held));
  endtask

  task automatic run_burst();
    longint start;
    longint accepted;
    longint start_accepted [SLICES];
    real    figure;
    longint held;
    standard_tables(2, 2, 2);

    // Fill slice 0 against a stalled egress. Its ready may fall only with the
    // 24 queued descriptors, the 6 credited lookups and the 6 release notices
    // of the egress buffer accepted.
    egress_mode = 2;
    start_accepted = packets_accepted;
    for (int i = 0; i < 120; i++)
      send(0, miss_desc(0));
    count_until_full(0, start_accepted[0], held);
    check(held >= 24 + 6 + 6, $sformatf("slice 0 ready fell after %0d descriptors, at least 36 expected", held));
    $display("slice 0 held %0d descriptors against a stalled egress", held);

    // Behind a full merge and walker, every other slice holds exactly its queue
    // and its credited lookups
    for (int s = 1; s < SLICES; s++)
      for (int i = 0; i < 40; i++)
        send(s, miss_desc(s));
    for (int s = 1; s < SLICES; s++) begin
      count_until_full(s, start_accepted[s], held);
      check(held == 24 + 6, $sformatf("slice %0d ready fell after %0d descriptors, expected 30", s, held));
    end
    drop_queued();
    egress_mode = 0;
    drain(2000);

    // Back-to-back misses to slice 0 alone
    for (int i = 0; i < 1500; i++)
      send(0, miss_desc(0));
    wait_cycles(100);
    start    = cycle;
    accepted = packets_accepted[0];
    wait_cycles(1200);
    figure = real'(packets_accepted[0] - accepted) / real'(cycle - start);
    $display("FIGURE slice_lookups_per_cycle %0.4f", figure);
    drain(3000);

    // All slices at once
    fairness_check = 1'b1;
    traffic(400, 0);
    drain(6000);
    fairness_check = 1'b0;
  endtask

  // Single packet whose second branch turns bypassed with the new map
  task automatic snapshot_case(int offset, bit [10:0] root, int slice, bit [19:0] label,
                               bit [11:0] iface, bit [63:0] old_map, bit [63:0] new_map);
    longint    accept_edge;
    longint    done_before;
    set_fail_map(old_map);
    wait_cycles(10);
    done_before = packets_done;
    send(slice, make_desc(label, iface, new_handle(slice)));
    while (pending[slice].size() == 0)
      @(negedge clk);
    accept_edge = pending[slice][$].accept_edge;
    while (cycle + 1 < accept_edge + offset)
      @(negedge clk);
    set_fail_map(new_map);
    drain(200);
    check(packets_done == done_before + 1, "snapshot case packet missing");
    wait_cycles(10);
  endtask

  // Random changes of up to four links while traffic drains, then the
  // standing map again
  task automatic map_changes_under_traffic(int packets, int longest_wait);
    bit [63:0] map;
    traffic(packets, 85);
    while (queued() + outstanding() > 20) begin
      wait_cycles($urandom_range(longest_wait, 1));
      map = failed_links;
      for (int b = 0; b < 4; b++)
        map[$urandom_range(63)] = $urandom_range(1);
      set_fail_map(map);
    end
    set_fail_map(failed_links);
    drain(6000);
  endtask

  task automatic run_bypass();
    int        links[$];
    int        bypass_links[$];
    bit [10:0] root;
    bit [63:0] map;
    standard_tables(16, 8, 8);

    // Middle and last branches bypassed, then single-branch trees
    links = '{1, 5, 2, 9};
    bypass_links = '{-1, 7, -1, 11};
    add_tree(links, bypass_links, root);
    add_context(0, 20'h11111, 12'h001, 16'h0101, root, 1'b0);
    links = '{9};
    bypass_links = '{12};
    add_tree(links, bypass_links, root);
    add_context(1, 20'h22222, 12'h002, 16'h0202, root, 1'b0);
    links = '{3};
    bypass_links = '{14};
    add_tree(links, bypass_links, root);
    add_context(2, 20'h33333, 12'h003, 16'h0303, root, 1'b0);

    // Double failure and failed branches without bypass
    links = '{5, 17, 40, 9};
    bypass_links = '{33, -1, -1, 17};
    add_tree(links, bypass_links, root);
    add_context(3, 20'h44444, 12'h004, 16'h0404, root, 1'b0);

    for (int i = 0; i < 6; i++) begin
      send(0, make_desc(20'h11111, 12'h001, new_handle(0)));
      send(1, make_desc(20'h22222, 12'h002, new_handle(1)));
      send(2, make_desc(20'h33333, 12'h003, new_handle(2)));
      send(3, make_desc(20'h44444, 12'h004, new_handle(3)));
    end
    drain(2000);

    // Map timing against the root read of a single tree
    links = '{1, 2, 3};
    bypass_links = '{-1, 20, -1};
    add_tree(links, bypass_links, root);
    add_context(0, 20'h55555, 12'h005, 16'h0505, root, 1'b0);
    map = failed_links;
    map[2] = 1'b1;
    for (int offset = 0; offset < 9; offset++) begin
      snapshot_case(offset, root, 0, 20'h55555, 12'h005, failed_links, map);
      check(snapshot_ok(), $sformatf("fail_map change at offset %0d: snapshot not taken 2 cycles before the root read", offset));
      snapshot_case(offset, root, 0, 20'h55555, 12'h005, map, failed_links);
      check(snapshot_ok(), $sformatf("fail_map clear at offset %0d: snapshot not taken 2 cycles before the root read", offset));
    end
    set_fail_map(failed_links);

    // Map changes between and during walks under full traffic
    map_changes_under_traffic(300, 40);

    // Egress stalls that land on a pending bypass copy
    links = '{1, 2, 3, 4, 6, 7, 8, 5, 10, 11, 12, 9};
    bypass_links = '{-1, -1, -1, -1, -1, -1, -1, 13, -1, -1, -1, 15};
    add_tree(links, bypass_links, root);
    add_context(1, 20'h66666, 12'h006, 16'h0606, root, 1'b0);
    for (int offset = 0; offset < 16; offset++) begin
      send(1, make_desc(20'h66666, 12'h006, new_handle(1)));
      wait_cycles(8 + offset);
      egress_mode = 2;
      wait_cycles(6 + offset % 5);
      egress_mode = 0;
      drain(300);
    end

    // Protected branches on every link, each walked with its bit clear and set
    begin
      bit [10:0] roots [8];
      bit [63:0] maps [4];
      add_link_spread(roots);
      for (int t = 0; t < 8; t++)
        add_context(t % 4, 20'h70000 + 20'(t), 12'h070, 16'h0700 + 16'(t), roots[t], 1'b0);
      maps = '{64'h0, ~64'h0, 64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA};
      foreach (maps[m]) begin
        set_fail_map(maps[m]);
        wait_cycles(4);
        for (int t = 0; t < 8; t++)
          send(t % 4, make_desc(20'h70000 + 20'(t), 12'h070, new_handle(t % 4)));
        drain(2000);
      end
      set_fail_map(failed_links);
    end

    // Every bank to every bank, above and below pointer 1024
    add_bank_tour(root);
    add_context(2, 20'h77777, 12'h007, 16'h0707, root, 1'b0);
    for (int i = 0; i < 4; i++)
      send(2, make_desc(20'h77777, 12'h007, new_handle(2)));
    drain(2000);
  endtask

  // The last packet used the map sampled 2 cycles before its root read
  function automatic bit snapshot_ok();
    walk_result expected;
    longint     root_edge;
    if (last_done_walk == null)
      return 1'b0;
    root_edge = last_done_visible - 1 - longint'(last_done_walk.copies[0].slots);
    expected  = walk(last_done_look.hit, last_done_look.root, last_done_look.sublsp, last_done_handle,
                     map_value[map_index_at(root_edge - 2)]);
    if (expected.copies.size() != last_done_walk.copies.size())
      return 1'b0;
    foreach (expected.copies[i])
      if (expected.copies[i].desc != last_done_walk.copies[i].desc)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_backpressure();
    standard_tables(16, 8, 10);
    egress_mode = 1;
    egress_ready_percent = 50;
    traffic(150, 85);
    drain(20000);
    egress_ready_percent = 15;
    traffic(100, 85);
    wait_cycles(600);
    egress_mode = 2;
    wait_cycles(700);
    egress_mode = 1;
    egress_ready_percent = 90;
    drain(30000);
    egress_mode = 1;
    for (int i = 0; i < 40; i++) begin
      egress_ready_percent = $urandom_range(100);
      traffic(5, 80);
      wait_cycles($urandom_range(60, 5));
    end
    egress_ready_percent = 60;
    drain(20000);
    egress_mode = 0;
  endtask

  task automatic run_ring();
    int         status;
    bit [31:0]  value;
    bit [31:0]  words[$];
    bit [31:0]  none[$];
    bit [31:0]  data[$];
    bit [127:0] bucket_word;
    bit [63:0]  node_word;
    bit [10:0]  root;
    int         links[$];
    int         bypass_links[$];
    bit [63:0]  context_word;

    // Reset values and register space of every partition
    for (int t = 0; t < 5; t++)
      for (int index = 0; index < 6; index++)
        reg_expect(t, index, 32'h0, "reset value");
    reg_expect(TOP, 0, 32'h0, "top STATUS");
    reg_write(0, 7, 32'hFFFF_FFFF);
    reg_expect(0, 7, 32'h0, "unlisted register");
    reg_write(WALKER, 0, 32'h1);
    reg_expect(WALKER, 0, 32'h0, "walker STATUS");
    reg_expect(2, 14'h0010, 32'h0, "register with address bits 12:4 set");

    // Table words of every bank of every partition
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++) begin
        bucket_word = {make_context(1'b0, random_label(), 12'(s), 16'(b), 11'(s + b)),
                       make_context(1'b0, random_label(), 12'(b), 16'(s), 11'(s * b))};
        slice_write_ok(s, b, 17 * b + s, bucket_word);
        slice_read_check(s, b, 17 * b + s);
      end
    for (int p = 0; p < 16; p++) begin
      node_word = make_node(6'(p), random_label(), 11'(p), 11'(p), 1'b0, 1'b0);
      node_write_ok(100 + p, node_word);
    end
    for (int p = 0; p < 16; p++)
      node_read_check(100 + p);

    // Fixed address bits not 0: reads 0, writes ignored
    u_ring.request(1, OP_READ, 14'h2400 | 14'(17 + 1), none, 4, status, data);
    check(status == ST_OK && data[0] == 0 && data[1] == 0 && data[2] == 0 && data[3] == 0,
          "slice table address with bit 10 set does not read 0");
    words = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    u_ring.request(1, OP_WRITE, 14'h2400 | 14'(17 + 1), words, 0, status, data);
    check(status == ST_OK, "slice table write with bit 10 set not answered OK");
    slice_read_check(1, 1, 18);
    u_ring.request(WALKER, OP_READ, 14'h3000 | 14'(100), none, 2, status, data);
    check(status == ST_OK && data[0] == 0 && data[1] == 0, "node address with bit 12 set does not read 0");
    node_read_check(100);

    // Parity errors in contexts and nodes
    standard_tables(4, 4, 2);
    links = '{3, 4, 6};
    bypass_links = '{-1, -1, -1};
    add_tree(links, bypass_links, root);
    node_word = node[root + 1];
    node_word[40] = ~node_word[40];
    node_write_ok(root + 1, node_word);
    add_context(2, 20'h0ABCD, 12'h0A1, 16'hBEEF, root, 1'b1);
    add_context(2, 20'h0ABCE, 12'h0A1, 16'hBEF0, root, 1'b0);
    for (int i = 0; i < 3; i++)
      send(2, make_desc(20'h0ABCD, 12'h0A1, new_handle(2)));
    drain(500);
    u_ring.idle(40);
    check_registers();
    clear_error_registers();
    check_registers();
    node_read_check(root + 1);
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < ROWS; r++)
        if (!parity_good(bucket[2][b][r][63:0]) || !parity_good(bucket[2][b][r][127:64]))
          slice_read_check(2, b, r);
    u_ring.idle(40);
    check_registers();
    clear_error_registers();

    // Overrun: a second request before the first is answered
    words = '{32'h0};
    u_ring.start_request(WALKER, OP_READ, 14'h2, none);
    u_ring.send_frame('{u_ring.header(0, OP_READ, 1, 14'h0)}, 1);
    u_ring.finish_request(WALKER, 14'h2, 1, status, data);
    check(status == ST_OK, "first of two requests not answered OK");
    u_ring.start_request(0, OP_READ, 14'h0, none);
    u_ring.send_frame('{u_ring.header(0, OP_WRITE, WALKER, 14'h2), 32'h0}, 1);
    u_ring.finish_request(0, 14'h0, 1, status, data);
    check(status == ST_OK, "first of two requests not answered OK");
    u_ring.expect_silence(60);
    check_registers();
    reg_read(TOP, 0, value);
    check(value[1] == 1'b1, "overrun bit not set");
    reg_write(TOP, 0, 32'h2);
    reg_expect(TOP, 0, 32'h0, "top STATUS after clearing overrun");

    // Framing errors
    u_ring.send_frame('{u_ring.header(0, OP_READ, 0, 14'h0), 32'h0}, 1);
    u_ring.expect_silence(40);
    reg_read(TOP, 0, value);
    check(value[2] == 1'b1, "framing-error bit not set by a long read");
    reg_write(TOP, 0, 32'h4);
    reg_expect(TOP, 0, 32'h0, "top STATUS after clearing framing error");
    u_ring.send_frame('{u_ring.header(0, OP_WRITE, 3, bucket_address(0, 1)), 32'h1, 32'h2, 32'h3}, 1);
    u_ring.expect_silence(40);
    reg_read(TOP, 0, value);
    check(value[2] == 1'b1, "framing-error bit not set by a short table write");
    slice_read_check(3, 0, 1);
    reg_write(TOP, 0, 32'h7);
    reg_expect(TOP, 0, 32'h0, "top STATUS after clearing");

    // Targets 6 and 7
    u_ring.request(6, OP_READ, 14'h0, none, 1, status, data);
    check(status == ST_BAD, $sformatf("target 6 read status %0d", status));
    words = '{32'h5};
    u_ring.request(7, OP_WRITE, 14'h0, words, 0, status, data);
    check(status == ST_BAD, $sformatf("target 7 write status %0d", status));

    // Hop counts of forwarded frames
    for (int hop = 0; hop < 16; hop++) begin
      u_ring.send_frame('{u_ring.header(hop, 2, 1, 14'h5), 32'hA5A5_0000 | hop}, 0);
      u_ring.send_frame('{u_ring.header(hop, 3, 4, 14'h0)}, 0);
      if (hop != 0) begin
        u_ring.send_frame('{u_ring.header(hop, OP_READ, 2, 14'h1)}, 0);
        u_ring.send_frame('{u_ring.header(hop, OP_WRITE, 4, 14'h2001), 32'h1, 32'h2}, 0);
      end
    end
    u_ring.idle(20);

    // Responses meeting forwarded frames
    for (int offset = 0; offset < 14; offset++) begin
      u_ring.start_request(offset % 2 == 0 ? 0 : WALKER, OP_READ, 14'h1, none);
      u_ring.idle(offset);
      u_ring.send_frame('{u_ring.header(2, OP_WRITE, 1, 14'h0), 32'h1111, 32'h2222}, 0);
      u_ring.send_frame('{u_ring.header(1, 2, 0, 14'h3)}, 0);
      u_ring.finish_request(offset % 2 == 0 ? 0 : WALKER, 14'h1, 1, status, data);
      check(status == ST_OK, "register read status with forwarded traffic");
      u_ring.idle(12);
    end
    for (int offset = 0; offset < 8; offset++) begin
      u_ring.start_request(3, OP_READ, bucket_address(0, 1), none);
      u_ring.idle(offset);
      u_ring.send_frame('{u_ring.header(9, 3, 0, 14'h0)}, 0);
      u_ring.finish_request(3, bucket_address(0, 1), 4, status, data);
      check(status == ST_OK, "table read status with forwarded traffic");
      u_ring.idle(12);
    end
    check_registers();
  endtask

  task automatic run_collide();
    int         status;
    bit [63:0]  node_word;
    bit [127:0] bucket_word;
    int         links[$];
    int         bypass_links[$];
    bit [10:0]  root;
    lookup_t    old_result;
    lookup_t    new_result;
    bit [63:0]  desc;
    place_t     place;
    standard_tables(6, 16, 8);
    for (int t = 0; t < 4; t++)
      add_random_tree(24, 10, 20);
    add_random_contexts(6);

    // Identical rewrites and reads while the walks run
    traffic(260, 95);
    while (queued() + outstanding() > 30) begin
      int pointer;
      pointer = used_nodes[$urandom_range(used_nodes.size() - 1)];
      case ($urandom_range(3))
        0: node_write_ok(pointer, node[pointer]);
        1: node_read_check(pointer);
        2: begin
          int s;
          int b;
          int r;
          s = $urandom_range(3);
          b = $urandom_range(3);
          r = $urandom_range(255);
          slice_write_ok(s, b, r, bucket[s][b][r]);
        end
        default: slice_read_check($urandom_range(3), $urandom_range(3), $urandom_range(255));
      endcase
    end
    drain(20000);

    // Changed roots while the walks run, each word seen whole and in order
    traffic(200, 95);
    while (queued() + outstanding() > 30) begin
      int        pointer;
      bit [63:0] old_word;
      bit [63:0] new_word;
      pointer  = tree_root[$urandom_range(tree_root.size() - 1)];
      old_word = node[pointer];
      new_word = old_word;
      new_word[25:6] = random_label();
      new_word = with_parity(new_word);
      node_change_begin(11'(pointer), new_word);
      node_write_ok(pointer, new_word);
      node_change_other = old_word;
      wait_cycles($urandom_range(90, 60));
    end
    drain(20000);
    node_change_active = 1'b0;

    // A new context while its key streams in
    desc = miss_desc(0);
    place = find_place(0, desc[19:0], desc[31:20]);
    bucket_word = bucket[0][place.bank][place.row];
    bucket_word[64 * place.half +: 64] = make_context(1'b1, desc[19:0], desc[31:20], 16'h7777, tree_root[0]);
    old_result = lookup(0, desc);
    begin
      bit [127:0] saved;
      saved = bucket[0][place.bank][place.row];
      bucket[0][place.bank][place.row] = bucket_word;
      new_result = lookup(0, desc);
      bucket[0][place.bank][place.row] = saved;
    end
    u_ing0.valid_percent = 100;
    for (int i = 0; i < 200; i++)
      send_either(0, {new_handle(0), desc[31:0]}, new_result);
    wait_cycles(30);
    slice_write_ok(0, place.bank, place.row, bucket_word);
    drain(4000);
    for (int i = 0; i < 10; i++)
      send(0, {new_handle(0), desc[31:0]});
    drain(1000);

    // A changed node between walks
    node_word = node[tree_root[0]];
    node_word[25:6] = random_label();
    node_word = with_parity(node_word);
    node_write_ok(tree_root[0], node_word);
    for (int i = 0; i < 10; i++)
      send(0, {new_handle(0), desc[31:0]});
    drain(1000);

    // Walk pauses at egress, on a list held in bank 3 alone: no access, an
    // access to bank 3, then one to bank 5
    begin
      int        pointers[$];
      int        other;
      int        lost;
      int        expected [3];
      longint    copies_before;
      bit [10:0] pause_root;
      for (int i = 0; i < 160; i++)
        pointers.push_back(alloc_in_bank(3));
      foreach (pointers[i]) begin
        bit last;
        last = i == pointers.size() - 1;
        node_write_ok(pointers[i], make_node(6'($urandom_range(63)), random_label(),
                                             last ? 11'(pointers[0]) : 11'(pointers[i + 1]), 11'h0, last, 1'b0));
      end
      other = alloc_in_bank(5);
      node_write_ok(other, make_node(6'd1, random_label(), 11'h0, 11'h0, 1'b1, 1'b0));
      pause_root = 11'(pointers[0]);
      add_context(1, 20'h0C0DE, 12'h0C0, 16'h0C0D, pause_root, 1'b0);
      expected = '{0, 2, 1};
      for (int step = 0; step < 3; step++) begin
        copies_before = copies_seen;
        send(1, make_desc(20'h0C0DE, 12'h0C0, new_handle(1)));
        while (copies_seen == copies_before)
          @(negedge clk);
        wait_cycles(4);
        if (step != 0)
          node_read_check(step == 1 ? pointers[100] : other);
        drain(2000);
        // Dropped nodes of the ECO revision take their read slots too
        lost = int'(last_done_span) - 1;
        for (int i = 1; i < last_done_walk.copies.size(); i++)
          lost -= int'(last_done_walk.copies[i].slots);
        check(last_done_walk.reads == pointers.size() && last_done_copies == last_done_walk.copies.size(),
              $sformatf("pause list gave %0d copies of %0d reads", last_done_copies, last_done_walk.reads));
        check(lost == expected[step], $sformatf("walk pause of %0d cycles at step %0d, expected %0d",
                                                lost, step, expected[step]));
        $display("walk pause: %0d cycles lost at step %0d", lost, step);
      end
    end
    check_registers();
  endtask

  task automatic run_core_reset();
    longint     ready_cycle;
    int         status;
    bit [31:0]  value;
    bit [31:0]  none[$];
    bit [31:0]  data[$];
    bit [127:0] word;
    bit [127:0] read_word;
    bit [63:0]  node_word;
    real        reference_ns;
    real        start_ns;
    int         outcome [4];

    standard_tables(8, 6, 6);
    traffic(200, 85);
    wait_cycles(300);

    // Long core reset in mid-traffic, with ring traffic during it
    fork
      core_reset(60.0, 64'h0, 1'b0, 0, ready_cycle);
      begin
        u_ring.idle(3);
        u_ring.send_frame('{u_ring.header(3, OP_READ, 1, 14'h0), 32'h1}, 0);
        u_ring.request(1, OP_READ, 14'h0, none, 1, status, data);
        check(status == ST_BUSY, $sformatf("request during core reset answered %0d", status));
        reg_read(TOP, 0, value);
        check(value[0] == 1'b1, "core busy not set during reset");
        u_ring.send_frame('{u_ring.header(1, 2, 1, 14'h0)}, 0);
        u_ring.idle(60);
        word = {make_context(1'b1, 20'h12345, 12'h001, 16'h1, 11'h10), 64'h0};
        slice_write(2, 1, 9, word, status);
        check(status == ST_BUSY, $sformatf("write during table clear answered %0d", status));
        reg_read(TOP, 0, value);
        check(value[0] == 1'b1, "core busy not set during table clear");
      end
    join
    drain(200);
    u_ring.idle(10);
    reg_read(TOP, 0, value);
    check(value[0] == 1'b0, "core busy set after the clear");
    slice_read_check(2, 1, 9);
    for (int s = 0; s < SLICES; s++)
      slice_read_check(s, 3 - s, 5 * s);
    node_read_check(tree_root[0]);
    node_read_check(tree_root[1]);
    check_registers();

    // Tables cleared, so traffic misses until reloaded
    forget_tables();
    traffic(20, 0);
    drain(1000);

    // Short pulse, with a descriptor and a ring write in the first cycle after the clear
    standard_tables(4, 4, 4);
    traffic(100, 85);
    wait_cycles(150);
    fork
      core_reset(0.3, miss_desc(0), 1'b1, 0, ready_cycle);
      begin
        wait (core_in_reset == 1'b1);
        wait (ing_ready[0] === 1'b1 && core_in_reset == 1'b0);
        word = {64'h0, make_context(1'b1, 20'h54321, 12'h002, 16'h2, 11'h10)};
        slice_write(0, 2, 3, word, status);
        check(status == ST_OK || status == ST_BUSY, $sformatf("write after the clear answered %0d", status));
      end
    join
    drain(400);
    slice_read_check(0, 2, 3);

    // Credits after the short pulse, under back-pressure
    forget_tables();
    standard_tables(4, 6, 4);
    egress_mode = 1;
    egress_ready_percent = 40;
    traffic(150, 90);
    drain(8000);
    egress_mode = 0;

    // Core reset against each phase of a ring read
    word = {make_context(1'b1, 20'hAAAAA, 12'h0AA, 16'hAAAA, 11'h2AA),
            make_context(1'b1, 20'h55555, 12'h055, 16'h5555, 11'h555)};
    slice_write_ok(1, 2, 77, word);
    start_ns = $realtime;
    slice_read(1, 2, 77, status, read_word);
    reference_ns = $realtime - start_ns;
    check(status == ST_OK && read_word == word, "reference table read");
    foreach (outcome[i])
      outcome[i] = 0;
    for (int step = 0; step < 36; step++) begin
      slice_write_ok(1, 2, 77, word);
      u_ring.idle(2);
      fork
        begin
          slice_read(1, 2, 77, status, read_word);
        end
        begin
          #(reference_ns * step / 32.0);
          core_reset(2.0, 64'h0, 1'b0, 0, ready_cycle);
        end
      join
      outcome[status & 3]++;
      case (status)
        ST_OK:    check(read_word == word, $sformatf("read answered OK with %032h at reset step %0d", read_word, step));
        ST_ABORT: for (int beat = 0; beat < 4; beat++)
                    check(read_word[32 * beat +: 32] == 0 || read_word[32 * beat +: 32] == word[32 * beat +: 32],
                          $sformatf("aborted read carries %08h in beat %0d", read_word[32 * beat +: 32], beat));
        ST_BUSY:  check(read_word == 0, "busy read carries data");
        default:  fail($sformatf("read answered %0d at reset step %0d", status, step));
      endcase
      u_ring.idle(20);
    end
    $display("core reset against a ring read: %0d OK, %0d BUSY, %0d ABORTED", outcome[0], outcome[1], outcome[2]);
    check(outcome[ST_ABORT] > 0, "no core reset met a request in the core");
    slice_read_check(1, 2, 77);
    check_registers();

    // Traffic after the sweep
    forget_tables();
    standard_tables(4, 6, 4);
    egress_mode = 1;
    egress_ready_percent = 60;
    traffic(100, 90);
    drain(8000);
    egress_mode = 0;
    check_registers();
    reset_after_withdrawn();
  endtask

  // Core resets with busy ports
  localparam int PORT_PHASES  = 24;
  localparam int PORT_LOW_NS  = 20;
  localparam int PORT_TRAFFIC = 40;

  task automatic run_reset_ports();
    int resets;
    int failed;
    bit case_failed;
    resets = 0;
    failed = 0;
    standard_tables(1, 4, 1);
    for (int phase = 0; phase < PORT_PHASES; phase++) begin
      for (int held_ready = 0; held_ready < 2; held_ready++) begin
        busy_port_reset(phase, held_ready[0], case_failed);
        resets++;
        failed += case_failed;

        // Descriptors left at the ports are misses against the cleared tables
        drain(2000);
        forget_tables();
        standard_tables(1, 4, 1);
      end
    end

    // Traffic on the reloaded tables after the last reset
    traffic(30, 80);
    drain(4000);
    check_registers();
    $display("reset ports: %0d phases, %0d resets, %0d failed", PORT_PHASES, resets, failed);
  endtask

  function automatic bit ports_busy(bit held_ready);
    return ing_ready[0] === 1'b1 && ing_ready[1] === 1'b1 && ing_ready[2] === 1'b1 && ing_ready[3] === 1'b1 &&
           egr_valid === 1'b1 && egr_ready === held_ready;
  endfunction

  // rst_n falls (PHASE + 0.5) / 24 of a cycle after edge 0, so edge 1 is
  // the next edge. The ports are sampled just after the negative edge that
  // follows edge K, where the flags show what edge K left and the valids
  // what edge K + 1 is offered.
  task automatic busy_port_reset(int phase, bit held_ready, output bit failed);
    int     errors_before;
    longint released;
    bit     ready [4];
    bit     valid [4];
    bit     copy_valid;
    bit     copy_ready;
    bit     all_ready;
    string  name;

    errors_before = errors;
    released      = 0;
    name          = $sformatf("phase %0d, egr_ready %0d", phase, held_ready);

    // Busy ports, egress ready or stalled
    egress_mode = held_ready ? 3 : 0;
    traffic(PORT_TRAFFIC, 50);
    wait_cycles(12);
    if (!held_ready) begin
      egress_mode = 2;
      wait_cycles(3);
    end

    // Edge 0 is the first edge after which every flag shows a busy port.
    // The flags are read 1 ps after it, ahead of the earliest fall. The
    // walker takes fewer descriptors than four ports offer, so the queues
    // fill some 30 cycles after the traffic starts.
    for (int tries = 0; tries < 12 && (tries == 0 || !ports_busy(held_ready)); tries++) begin
      @(posedge clk);
      #(0.001);
    end
    fork
      begin
        #(period_ns * (real'(phase) + 0.5) / real'(PORT_PHASES) - 0.001);
        rst_n         = 1'b0;
        core_in_reset = 1'b1;
        #(real'(PORT_LOW_NS));
        rst_n    = 1'b1;
        released = cycle;
      end
      begin
        all_ready = 1'b0;
        for (int k = 0; !all_ready && k < 400; k++) begin
          @(negedge clk);
          #(0.01);
          for (int s = 0; s < SLICES; s++) begin
            ready[s] = ing_ready[s] === 1'b1;
            valid[s] = ing_valid[s] === 1'b1;
          end
          copy_valid = egr_valid === 1'b1;
          copy_ready = egr_ready === 1'b1;
          all_ready  = ready[0] && ready[1] && ready[2] && ready[3] && released != 0;

          // Ports busy for edge 1
          if (k == 0) begin
            for (int s = 0; s < SLICES; s++)
              check(ready[s] && valid[s], $sformatf("ing%0d not busy at the fall of rst_n, ready %0d, valid %0d (%s)",
                                                    s, ready[s], valid[s], name));
            check(copy_valid && copy_ready == held_ready,
                  $sformatf("egress not busy at the fall of rst_n, egr_valid %0d (%s)", copy_valid, name));
            all_ready = 1'b0;

          // Ports closed from edge 1 to the end of the clear
          end else if (!all_ready) begin
            for (int s = 0; s < SLICES; s++)
              check(!ready[s], $sformatf("ing%0d_ready 1 after edge %0d of a core reset (%s)", s, k, name));
            check(!copy_valid, $sformatf("egr_valid 1 after edge %0d of a core reset (%s)", k, name));
            for (int s = 0; s < SLICES; s++)
              check(!(ready[s] && valid[s]),
                    $sformatf("descriptor taken on ing%0d at edge %0d of a core reset (%s)", s, k + 1, name));
            check(!(copy_valid && copy_ready),
                  $sformatf("copy taken at egress at edge %0d of a core reset (%s)", k + 1, name));
          end

          // Descriptors taken up to edge 1 are dropped with the tables
          if (k == 5) begin
            flush();
            clear_tables();
            clear_registers();
          end
        end
        check(all_ready, $sformatf("ingress not ready 400 cycles after a core reset (%s)", name));
        check(cycle - released == READY_EDGE,
              $sformatf("ingress ready at edge %0d after rst_n rose, specified %0d (%s)", cycle - released,
                        READY_EDGE, name));
      end
    join
    core_in_reset = 1'b0;
    egress_mode   = 0;
    failed        = errors != errors_before;
  endtask

  task automatic run_ring_reset();
    int         status;
    bit [31:0]  none[$];
    bit [31:0]  data[$];
    bit [127:0] word;
    bit [31:0]  frame[$];
    standard_tables(6, 4, 6);
    traffic(300, 85);
    wait_cycles(200);

    // Ring reset while frames are forwarded and copies flow
    u_ring.send_frame('{u_ring.header(4, OP_READ, 1, 14'h0), 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7}, 0);
    u_ring.idle(2);
    ring_rst_n = 1'b0;
    u_ring.idle(5);
    ring_rst_n = 1'b1;
    u_ring.idle(8);
    reg_expect(TOP, 0, 32'h0, "top STATUS after ring reset");

    // Ring reset in mid-frame, the tail must never act as a header
    frame = '{u_ring.header(0, OP_WRITE, 1, bucket_address(1, 4)), 32'h1, 32'h2,
              u_ring.header(0, OP_READ, 0, 14'h0), u_ring.header(0, OP_READ, 0, 14'h0),
              u_ring.header(3, OP_READ, 2, 14'h0), u_ring.header(0, OP_READ, TOP, 14'h0),
              u_ring.header(0, OP_READ, 0, 14'h0), u_ring.header(0, OP_READ, 1, 14'h0)};
    fork
      u_ring.send_frame(frame, 1);
      begin
        u_ring.idle(3);
        ring_rst_n = 1'b0;
        u_ring.idle(2);
        ring_rst_n = 1'b1;
      end
    join
    u_ring.expect_silence(60);
    slice_read_check(1, 1, 4);
    reg_expect(TOP, 0, 32'h0, "top STATUS after a cut frame");

    // Request already in the core when the ring resets, two cycles before its response
    word = {make_context(1'b1, 20'h0FACE, 12'h00F, 16'hFACE, tree_root[0]), 64'h0};
    begin
      bit [31:0] words[$];
      longint    frame_end;
      int        answer;
      for (int beat = 0; beat < 4; beat++)
        words.push_back(word[32 * beat +: 32]);
      u_ring.start_request(3, OP_WRITE, bucket_address(2, 201), words);
      frame_end = ring_cycle;
      u_ring.finish_request(3, bucket_address(2, 201), 0, status, data);
      check(status == ST_OK, "reference table write");
      bucket[3][2][201] = word;
      answer = int'(u_ring.response_start - frame_end);
      u_ring.idle(10);
      u_ring.start_request(3, OP_WRITE, bucket_address(2, 200), words);
      u_ring.idle(answer - 2);
      ring_rst_n = 1'b0;
      u_ring.idle(3);
      ring_rst_n = 1'b1;
      bucket[3][2][200] = word;
    end
    u_ring.expect_silence(40);
    slice_read_check(3, 2, 200);

    // A request in the first cycle after the reset
    ring_rst_n = 1'b0;
    u_ring.idle(3);
    ring_rst_n = 1'b1;
    u_ring.idle(1);
    reg_expect(TOP, 0, 32'h0, "top STATUS in the first cycle after ring reset");
    drain(10000);
    check_registers();
  endtask

  task automatic run_limit();
    int        links[$];
    int        bypass_links[$];
    bit [10:0] root;
    bit [10:0] a;
    bit [10:0] b;
    bit [10:0] c;
    longint    copies_before;
    standard_tables(2, 2, 1);

    // Looping list of three nodes
    a = 11'(alloc_node());
    b = 11'(alloc_node());
    c = 11'(alloc_node());
    node_write_ok(a, make_node(6'd1, 20'hA0001, b, 11'h0, 1'b0, 1'b0));
    node_write_ok(b, make_node(6'd2, 20'hA0002, c, 11'h0, 1'b0, 1'b0));
    node_write_ok(c, make_node(6'd3, 20'hA0003, a, 11'h0, 1'b0, 1'b0));
    add_context(0, 20'h0100A, 12'h00A, 16'h0A0A, a, 1'b0);
    copies_before = copies_seen;
    send(0, make_desc(20'h0100A, 12'h00A, new_handle(0)));
    drain(5000);
    check(copies_seen - copies_before == WALK_LIMIT,
          $sformatf("looping list gave %0d copies", copies_seen - copies_before));
    u_ring.idle(30);
    check_registers();
    clear_error_registers();

    // Eight branches under long back-pressure
    links = '{1, 2, 3, 4, 6, 7, 8, 10};
    bypass_links = '{-1, -1, -1, -1, -1, -1, -1, -1};
    add_tree(links, bypass_links, root);
    add_context(1, 20'h0100B, 12'h00B, 16'h0B0B, root, 1'b0);
    egress_mode = 2;
    send(1, make_desc(20'h0100B, 12'h00B, new_handle(1)));
    wait_cycles(2200);
    egress_mode = 0;
    drain(500);

    // Over 1,024 branches sharing one bypass node, whose own link has failed too
    begin
      bit [10:0] first;
      bit [10:0] bypass_node;
      int        count;
      bit [63:0] map;
      count  = 1030;
      bypass_node = 11'(alloc_node());
      node_write_ok(bypass_node, make_node(6'd21, 20'hBEEF1, bypass_node, bypass_node, 1'b0, 1'b1));
      first = 11'(next_node);
      for (int i = 0; i < count; i++) begin
        bit [10:0] here;
        here = 11'(alloc_node());
        node_write_ok(here, make_node(6'd20, 20'(i + 1), here + 11'd1, bypass_node, i == count - 1, 1'b1));
      end
      map = failed_links;
      map[20] = 1'b1;
      map[21] = 1'b1;
      set_fail_map(map);
      add_context(2, 20'h0100C, 12'h00C, 16'h0C0C, first, 1'b0);
      copies_before = copies_seen;
      send(2, make_desc(20'h0100C, 12'h00C, new_handle(2)));
      drain(5000);
      check(copies_seen - copies_before == count,
            $sformatf("bypass_node-bypass tree gave %0d copies, expected %0d", copies_seen - copies_before, count));
    end
    u_ring.idle(30);
    check_registers();
    walker_error_order();
    slice_error_order();
  endtask

  // Walker errors: node parity, limit, node parity again. FIRST_ERROR keeps
  // the first, and each register write clears its own register alone.
  task automatic walker_error_order();
    int        links[$];
    int        bypass_links[$];
    bit [10:0] roots [2];
    bit [63:0] word;
    int        order[$];
    clear_error_registers();
    links = '{11, 12};
    bypass_links = '{-1, -1};
    for (int t = 0; t < 2; t++) begin
      add_tree(links, bypass_links, roots[t]);
      word = node[roots[t]];
      word[40 + t] = ~word[40 + t];
      node_write_ok(roots[t], word);
      add_context(3, 20'h0100D + 20'(t), 12'h00D + 12'(t), 16'h0D0D + 16'(t), roots[t], 1'b0);
    end

    // Writes of the other registers first, then the reverse order after
    // all three are set again
    order = '{-1, 0, 7, 2, 1, 3, -1, 3, 1, 2};
    foreach (order[step]) begin
      if (order[step] < 0) begin
        for (int walk = 0; walk < 3; walk++) begin
          if (walk == 1)
            send(0, make_desc(20'h0100A, 12'h00A, new_handle(0)));
          else
            send(3, make_desc(20'h0100D + 20'(walk / 2), 12'h00D + 12'(walk / 2), new_handle(3)));
          drain(5000);
        end
        u_ring.idle(30);
      end else begin
        clear_one(WALKER, order[step], order[step] == 0 ? 32'h1 : 32'hFFFF_FFFF);
      end
      check_partition_registers(WALKER);
    end
  endtask

  // Slice errors: two contexts with bad parity in different places, then a
  // table read of the first
  task automatic slice_error_order();
    bit [31:0] key;
    int        order[$];
    for (int k = 0; k < 2; k++)
      add_context(2, 20'h0100F + 20'(k), 12'h00F + 12'(k), 16'h0F0F + 16'(k), tree_root[0], 1'b1);
    order = '{-1, 7, 1, -2, 0, 1};
    foreach (order[step]) begin
      if (order[step] < 0) begin
        for (int k = order[step] == -1 ? 0 : 1; k < 2; k++) begin
          send(2, make_desc(20'h0100F + 20'(k), 12'h00F + 12'(k), new_handle(2)));
          drain(500);
        end
        key = key_of(20'h0100F, 12'h00F);
        for (int b = 0; b < BANKS && order[step] == -1; b++)
          slice_read_check(2, b, row_hash(b, key));
        u_ring.idle(30);
      end else begin
        clear_one(2, order[step], 32'hFFFF_FFFF);
      end
      check_partition_registers(2);
    end
  endtask

  // Counter saturation, ring resets against the core's handshakes
  task automatic run_saturate();
    bit [31:0] none[$];
    bit [31:0] data[$];
    bit [10:0] loop [3];
    bit [63:0] word;
    longint    frame_end;
    int        answer;
    int        status;
    standard_tables(2, 2, 1);

    // Ring reset swept across a slice table read that the core is running,
    // from before the core takes it to just before its response
    u_ring.start_request(1, OP_READ, bucket_address(0, 5), none);
    frame_end = ring_cycle;
    u_ring.finish_request(1, bucket_address(0, 5), 4, status, data);
    check(status == ST_OK, "reference table read");
    answer = int'(u_ring.response_start - frame_end);
    for (int delay = 0; delay < answer - 2; delay++) begin
      u_ring.idle(10);
      u_ring.start_request(1, OP_READ, bucket_address(0, 5), none);
      u_ring.idle(delay);
      ring_rst_n = 1'b0;
      u_ring.idle(1);
      ring_rst_n = 1'b1;
      u_ring.expect_silence(40);
    end
    slice_read_check(1, 0, 5);

    // Looping list of three nodes, each with bad parity
    foreach (loop[i])
      loop[i] = 11'(alloc_node());
    foreach (loop[i]) begin
      word     = make_node(6'(i + 1), 20'hC0001 + 20'(i), loop[(i + 1) % 3], 11'h0, 1'b0, 1'b0);
      word[63] = ~word[63];
      node_write_ok(loop[i], word);
    end
    add_context(0, 20'h0200A, 12'h02A, 16'h2A2A, loop[0], 1'b0);

    // 33 walks of 2,048 bad reads take PARITY_ERRORS past 0xFFFF, and ring
    // resets land in the stream of error events
    for (int walk = 0; walk < 33; walk++)
      send(0, make_desc(20'h0200A, 12'h02A, new_handle(0)));
    for (int reset = 0; reset < 24; reset++) begin
      u_ring.idle(300 + 7 * reset);
      ring_rst_n = 1'b0;
      u_ring.idle(1 + reset % 3);
      ring_rst_n = 1'b1;
    end
    drain(80000);
    u_ring.idle(30);
    check_registers();
    clear_one(WALKER, 1, 32'h0);
    clear_one(WALKER, 2, 32'h0);
    check_partition_registers(WALKER);
  endtask

  // Core reset against a new request that meets a withdrawn one in the core
  task automatic reset_after_withdrawn();
    bit [127:0] word;
    bit [31:0]  none[$];
    bit [31:0]  data[$];
    longint     ready_cycle;
    int         status;
    int         outcome [4];
    bit         second_sent;
    word = {make_context(1'b1, 20'h3C3C3, 12'h03C, 16'h3C3C, 11'h33C),
            make_context(1'b1, 20'h0C3C3, 12'h0C3, 16'hC3C3, 11'h0C3)};
    foreach (outcome[i])
      outcome[i] = 0;

    // A ring reset withdraws a table read in the core, a register read
    // follows in the first cycle after the reset, and a core reset is swept
    // across the tail of the withdrawn read
    for (int ring_delay = 1; ring_delay <= 3; ring_delay++) begin
      for (int step = 0; step < 15; step++) begin
        slice_write_ok(1, 2, 78, word);
        u_ring.idle(4);
        second_sent = 1'b0;
        fork
          begin
            u_ring.start_request(1, OP_READ, bucket_address(2, 78), none);
            u_ring.idle(ring_delay);
            ring_rst_n = 1'b0;
            u_ring.idle(1);
            ring_rst_n = 1'b1;
            u_ring.idle(1);
            second_sent = 1'b1;
            u_ring.request(2, OP_READ, 14'd7, none, 1, status, data);
          end
          begin
            wait (second_sent);
            #(1.5 * step);
            core_reset(2.0, 64'h0, 1'b0, 0, ready_cycle);
          end
        join
        outcome[status & 3]++;
        check(status == ST_OK || status == ST_BUSY || status == ST_ABORT,
              $sformatf("register read answered %0d after a withdrawn read, step %0d", status, step));
        check(data.size() == 1 && data[0] == 32'h0,
              $sformatf("unlisted register of slice 2 reads nonzero after a withdrawn read, step %0d", step));
        u_ring.idle(20);
      end
    end
    $display("core reset after a withdrawn read: %0d OK, %0d BUSY, %0d ABORTED", outcome[0], outcome[1], outcome[2]);
    slice_write_ok(1, 2, 78, word);
    slice_read_check(1, 2, 78);
    check_registers();
  endtask

  // ==========================================================================
  // Runs of unprotected drops (ECO revision)
  // ==========================================================================

  // Tree as add_tree gives it, with the has_bypass flag of each bypass node set
  task automatic add_flagged_tree(int links[$], int bypass_links[$], bit bypass_flags[$], output bit [10:0] root);
    bit [10:0] pointer;
    bit [10:0] bypass_pointer;
    bit [63:0] word;
    add_tree(links, bypass_links, root);
    pointer = root;
    foreach (links[i]) begin
      if (bypass_links[i] >= 0) begin
        bypass_pointer = node[pointer][47:37];
        word           = node[bypass_pointer];
        word[49]       = bypass_flags[i];
        node_write_ok(bypass_pointer, with_parity(word));
      end
      pointer = node[pointer][36:26];
    end
  endtask

  // Node word with bad parity, a spare bit flipped
  task automatic spoil_parity(bit [10:0] pointer);
    bit [63:0] word;
    word     = node[pointer];
    word[55] = ~word[55];
    node_write_ok(pointer, word);
  endtask

  task automatic run_drops();
    int        links[$][$];
    int        bypass_links[$][$];
    bit        bypass_flags[$][$];
    bit [10:0] roots[$];
    bit [10:0] root;
    bit [63:0] map;
    reg_expect(WALKER, 0, 32'h0, "STATUS after power-up");
    standard_tables(8, 4, 4);

    // Drops at the start, middle and end, seven back to back before a
    // healthy branch, leading drops before a bypass copy, whole trees
    links.push_back('{5, 1, 2});                     bypass_links.push_back('{-1, -1, -1});
    links.push_back('{1, 9, 2});                     bypass_links.push_back('{-1, -1, -1});
    links.push_back('{1, 2, 17});                    bypass_links.push_back('{-1, -1, -1});
    links.push_back('{33, 40, 5, 9, 17, 33, 40, 1, 2}); bypass_links.push_back('{-1, -1, -1, -1, -1, -1, -1, -1, -1});
    links.push_back('{5, 9, 3});                     bypass_links.push_back('{-1, -1, -1});
    links.push_back('{9, 17, 33, 4});                bypass_links.push_back('{-1, -1, -1, -1});
    links.push_back('{5, 9, 17, 2});                 bypass_links.push_back('{-1, -1, 3, -1});
    links.push_back('{5, 9});                        bypass_links.push_back('{-1, -1});
    links.push_back('{40});                          bypass_links.push_back('{-1});
    foreach (links[t])
      bypass_flags.push_back('{0, 0, 0, 0, 0, 0, 0, 0, 0});

    // Failed bypass nodes: after a middle branch, after the last branch,
    // after a single branch, and one with its own bypass flag that is sent
    links.push_back('{1, 5, 2});  bypass_links.push_back('{-1, 9, -1});  bypass_flags.push_back('{0, 0, 0});
    links.push_back('{1, 5});     bypass_links.push_back('{-1, 9});      bypass_flags.push_back('{0, 0});
    links.push_back('{5});        bypass_links.push_back('{17});         bypass_flags.push_back('{0});
    links.push_back('{1, 5, 2});  bypass_links.push_back('{-1, 9, -1});  bypass_flags.push_back('{0, 1, 0});

    // Bad parity on a dropped list node and on a dropped bypass node
    links.push_back('{1, 33, 2}); bypass_links.push_back('{-1, -1, -1}); bypass_flags.push_back('{0, 0, 0});
    links.push_back('{1, 5, 2});  bypass_links.push_back('{-1, 40, -1}); bypass_flags.push_back('{0, 0, 0});

    // Healthy tree on slice 3, behind the drops of tree 3
    links.push_back('{1, 2, 3, 4}); bypass_links.push_back('{-1, -1, -1, -1}); bypass_flags.push_back('{0, 0, 0, 0});

    foreach (links[t]) begin
      add_flagged_tree(links[t], bypass_links[t], bypass_flags[t], root);
      roots.push_back(root);
      add_context(t % 4, 20'hE0000 + 20'(t), 12'h0E0, 16'hE000 + 16'(t), root, 1'b0);
    end
    spoil_parity(node[roots[13]][36:26]);
    spoil_parity(node[node[roots[14]][36:26]][47:37]);

    // One packet at a time, first descriptor 8 + k cycles after acceptance
    latency_check = 1'b1;
    foreach (roots[t]) begin
      send(t % 4, make_desc(20'hE0000 + 20'(t), 12'h0E0, new_handle(t % 4)));
      drain(500);
      wait_cycles(12);
    end
    latency_check = 1'b0;

    // All of them back to back, with egress ready at random
    egress_mode          = 1;
    egress_ready_percent = 60;
    for (int round = 0; round < 4; round++)
      foreach (roots[t])
        send(t % 4, make_desc(20'hE0000 + 20'(t), 12'h0E0, new_handle(t % 4)));
    drain(5000);
    egress_mode = 0;

    // Eight trees of seven drops each on one slice, then a healthy one. A
    // credit taken by each drop would stop the walk after six.
    for (int i = 0; i < 8; i++)
      send(3, make_desc(20'hE0003, 12'h0E0, new_handle(3)));
    send(3, make_desc(20'hE000F, 12'h0E0, new_handle(3)));
    drain(2000);

    // Map changes against the root read, a middle and a leading branch
    // turning unprotected
    map = failed_links;
    map[2] = 1'b1;
    foreach (links[t]) begin
      links[t].delete();
      bypass_links[t].delete();
    end
    links[0] = '{1, 2, 3};
    links[1] = '{2, 1, 3};
    for (int t = 0; t < 2; t++) begin
      add_tree(links[t], '{-1, -1, -1}, root);
      add_context(0, 20'hE1000 + 20'(t), 12'h0E1, 16'hE100 + 16'(t), root, 1'b0);
      for (int offset = 0; offset < 9; offset++) begin
        snapshot_case(offset, root, 0, 20'hE1000 + 20'(t), 12'h0E1, failed_links, map);
        check(snapshot_ok(), $sformatf("tree %0d, fail_map change at offset %0d: wrong snapshot", t, offset));
        snapshot_case(offset, root, 0, 20'hE1000 + 20'(t), 12'h0E1, map, failed_links);
        check(snapshot_ok(), $sformatf("tree %0d, fail_map clear at offset %0d: wrong snapshot", t, offset));
      end
    end
    set_fail_map(failed_links);

    // Map changes during walks under full traffic
    map_changes_under_traffic(150, 30);
    u_ring.idle(30);
    check_registers();
    status_cases();
  endtask

  // STATUS of the walker against drops, clears and a core reset
  task automatic status_cases();
    bit [10:0] drop_root;
    bit [10:0] healthy_root;
    bit [10:0] end_root;
    bit [10:0] loop_node;
    bit [31:0] value;
    longint    ready_cycle;
    longint    clear_start;
    longint    clear_end;
    longint    done_before;
    int        outcomes [2];
    clear_one(WALKER, 0, 32'h1);

    add_tree('{1, 5, 2}, '{-1, -1, -1}, drop_root);
    add_context(0, 20'hE2000, 12'h0E2, 16'hE200, drop_root, 1'b0);
    add_tree('{1, 2, 3}, '{-1, -1, -1}, healthy_root);
    add_context(1, 20'hE2001, 12'h0E2, 16'hE201, healthy_root, 1'b0);

    // Set, write of 0, clear, no drop, set again
    send(0, make_desc(20'hE2000, 12'h0E2, new_handle(0)));
    drain(500);
    reg_expect(WALKER, 0, {31'h0, walker_unprotected_drop}, "STATUS after a drop");
    reg_write(WALKER, 0, 32'hFFFF_FFFE);
    reg_expect(WALKER, 0, {31'h0, walker_unprotected_drop}, "STATUS after a write of 0");
    clear_one(WALKER, 0, 32'h1);
    reg_expect(WALKER, 0, 32'h0, "STATUS after its clear");
    send(1, make_desc(20'hE2001, 12'h0E2, new_handle(1)));
    drain(500);
    reg_expect(WALKER, 0, 32'h0, "STATUS after a walk without drops");
    send(0, make_desc(20'hE2000, 12'h0E2, new_handle(0)));
    drain(500);
    reg_expect(WALKER, 0, {31'h0, walker_unprotected_drop}, "STATUS set again");

    // Clears while a looping list drops a node in every cycle, each clear
    // meeting a drop; the walk is still running when the read returns
    loop_node = 11'(alloc_node());
    node_write_ok(loop_node, make_node(6'd9, 20'hE2002, loop_node, 11'h0, 1'b0, 1'b0));
    add_context(2, 20'hE2002, 12'h0E2, 16'hE202, loop_node, 1'b0);
    done_before = packets_done;
    send(2, make_desc(20'hE2002, 12'h0E2, new_handle(2)));
    wait_cycles(40);
    for (int i = 0; i < 4; i++) begin
      reg_write(WALKER, 0, 32'h1);
      reg_read(WALKER, 0, value);
      check(packets_done == done_before, "looping list ended before the clears were checked");
      check(value == {31'h0, eco_revision}, $sformatf("STATUS %08h after a clear during drops", value));
    end
    drain(5000);
    u_ring.idle(30);
    check_registers();

    // Clears swept across the last drop of a tree of twelve dropped nodes.
    // STATUS must be 1 where the clear ended before the last drop, and 0
    // where it started after the release notice.
    add_tree('{5, 9, 17, 33, 40, 5, 9, 17, 33, 40, 5, 9}, '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
             end_root);
    add_context(3, 20'hE2003, 12'h0E2, 16'hE203, end_root, 1'b0);
    outcomes = '{0, 0};
    for (int offset = 0; offset < 60; offset += 2) begin
      clear_one(WALKER, 0, 32'h1);
      done_before = packets_done;
      fork
        begin
          wait_cycles(30);
          send(3, make_desc(20'hE2003, 12'h0E2, new_handle(3)));
        end
        begin
          wait_cycles(offset);
          clear_start = cycle;
          reg_write(WALKER, 0, 32'h1);
          clear_end = cycle;
        end
      join
      drain(500);
      check(packets_done == done_before + 1, "swept packet missing");
      reg_read(WALKER, 0, value);
      if (eco_revision && clear_end < last_done_visible - 2)
        check(value == 32'h1, $sformatf("STATUS 0 after a clear that ended %0d cycles before the release notice",
                                        last_done_visible - clear_end));
      else if (!eco_revision || clear_start > last_done_visible)
        check(value == 32'h0, $sformatf("STATUS %08h after a clear that started after the release notice", value));
      else
        outcomes[value[0]]++;
      walker_unprotected_drop = value[0];
    end
    $display("clears in the last cycles of the drops: %0d left STATUS 1, %0d left it 0", outcomes[1], outcomes[0]);
    clear_one(WALKER, 0, 32'h1);

    // Core reset with STATUS set and the walker idle
    send(0, make_desc(20'hE2000, 12'h0E2, new_handle(0)));
    drain(500);
    reg_expect(WALKER, 0, {31'h0, walker_unprotected_drop}, "STATUS before the core reset");
    core_reset(40.0, 64'h0, 1'b0, 0, ready_cycle);
    forget_tables();
    reg_expect(WALKER, 0, 32'h0, "STATUS after a core reset with the walker idle");
    check_registers();
  endtask

  // Looping lists on one unprotected failed node, list node and bypass
  // node, each ended by the walk-length limit with a release notice
  task automatic limit_drop_loops();
    bit [10:0] list_node;
    bit [10:0] bypass_node;
    longint    copies_before;
    clear_error_registers();
    clear_one(WALKER, 0, 32'h1);
    for (int t = 0; t < 2; t++) begin
      list_node = 11'(alloc_node());
      if (t == 0) begin
        node_write_ok(list_node, make_node(6'd5, 20'hA0005, list_node, 11'h0, 1'b0, 1'b0));
      end else begin
        bypass_node = 11'(alloc_node());
        node_write_ok(bypass_node, make_node(6'd17, 20'hA0017, bypass_node, bypass_node, 1'b0, 1'b0));
        node_write_ok(list_node, make_node(6'd9, 20'hA0009, list_node, bypass_node, 1'b0, 1'b1));
      end
      add_context(t, 20'h0100E + 20'(t), 12'h00E, 16'h0E0E + 16'(t), list_node, 1'b0);
      copies_before = copies_seen;
      send(t, make_desc(20'h0100E + 20'(t), 12'h00E, new_handle(t)));
      drain(6000);
      check(copies_seen - copies_before == 1,
            $sformatf("looping list of a dropped node gave %0d descriptors", copies_seen - copies_before));
    end
    u_ring.idle(30);
    check_registers();
  endtask

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  initial begin
    cycle      = 0;
    ring_cycle = 0;
    errors     = 0;
    #(1.0);
    power_up();
    $display("test %s, revision %s, clk %0.3f ns, ring_clk %0.3f ns", test_name, revision_name, period_ns,
             ring_period_ns);
    if (revision_name != "base" && revision_name != "eco")
      fail($sformatf("unknown revision %s", revision_name));
    case (test_name)
      "smoke":        run_smoke();
      "workload":     run_workload();
      "latency":      run_latency();
      "burst":        run_burst();
      "bypass":       run_bypass();
      "backpressure": run_backpressure();
      "ring":         run_ring();
      "collide":      run_collide();
      // A bench may have twelve runs, so core_reset also makes the resets of
      // reset_ports, which runs alone as well
      "core_reset": begin
        run_core_reset();
        run_reset_ports();
      end
      "reset_ports":  run_reset_ports();
      "ring_reset":   run_ring_reset();
      "limit":        run_limit();
      "saturate":     run_saturate();
      "drops":        run_drops();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (eco_revision && test_name == "limit")
      limit_drop_loops();
    drain(20000);
    u_ring.idle(40);
    for (int p = 0; p < SOURCES; p++) begin
      check(u_ring.events_seen[p] <= error_events[p],
            $sformatf("%0d event frames for source %0d, %0d errors", u_ring.events_seen[p], p, error_events[p]));
      check(error_events[p] == 0 || u_ring.events_seen[p] > 0,
            $sformatf("no event frame for %0d errors of source %0d", error_events[p], p));
    end
    $display("packets %0d, copies %0d, ring words forwarded %0d, cycles %0d",
             packets_done, copies_seen, u_ring.forwarded_words, cycle);
    if (eco_revision)
      $display("dropped copies %0d", dropped_copies);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_failure);
    $finish;
  end

  // Watchdog
  initial begin
    #(150_000.0);
    if (errors != 0)
      $display("BENCH FAIL watchdog after %0d cycles in test %s, first: %s", cycle, test_name, first_failure);
    else
      $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
    $finish;
  end

endmodule
