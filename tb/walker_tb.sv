// ============================================================================
// walker_tb.sv
// Walker bench for rules seen only at its ports
// ============================================================================

module walker_tb;

  import p2mp_pkg::*;
  import p2mp_model_pkg::*;
  import p2mp_tb_pkg::*;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  real          period_ns;
  string        test_name;
  string        revision;

  logic         clk;
  logic         rst_n;
  logic         tree_valid;
  logic         tree_credit;
  logic [59:0]  tree_data;
  logic         copy_valid;
  logic         copy_credit = 1'b0;
  logic [79:0]  copy_desc;
  logic [63:0]  fail_map;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [13:0]  cfg_req_addr;
  logic [31:0]  cfg_req_data;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_busy;
  logic         err_event;
  logic [3:0]   scan_out;

  repl_walker dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tree_valid    (tree_valid),
    .tree_credit   (tree_credit),
    .tree_data     (tree_data),
    .copy_valid    (copy_valid),
    .copy_credit   (copy_credit),
    .copy_desc     (copy_desc),
    .fail_map      (fail_map),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_busy      (cfg_busy),
    .err_event     (err_event),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  walker_checks u_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .tree_valid    (tree_valid),
    .tree_credit   (tree_credit),
    .copy_valid    (copy_valid),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_busy      (cfg_busy)
  );

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    #(0.1);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Egress credits and copy log
  // ==========================================================================

  // Every copy is taken at once and its credit returned two cycles later,
  // as the egress buffer does with a free entry.
  logic [1:0]   credit_delay = 2'b00;
  bit   [79:0]  copies[$];
  int           tree_credits = 0;

  always @(posedge clk) begin
    credit_delay <= {credit_delay[0], copy_valid === 1'b1};
    copy_credit  <= credit_delay[1];
    if (rst_n && copy_valid === 1'b1)
      copies.push_back(copy_desc);
    if (rst_n && tree_credit === 1'b1)
      tree_credits++;
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================

  task automatic push_tree(bit hit, bit [10:0] root, bit [15:0] sublsp, bit [31:0] handle);
    @(negedge clk);
    tree_valid = 1'b1;
    tree_data  = {hit, root, sublsp, handle};
    @(negedge clk);
    tree_valid = 1'b0;
    tree_data  = '0;
  endtask

  task automatic request(bit write, bit [13:0] address, bit [31:0] data, output bit [31:0] answer);
    int waited;
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_addr  = address;
    cfg_req_data  = data;
    @(negedge clk);
    cfg_req_valid = 1'b0;
    waited = 0;
    while (cfg_rsp_valid !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 20, $sformatf("no walker response to address %04h", address));
    answer = cfg_rsp_data;
    @(negedge clk);
  endtask

  task automatic node_write(bit [10:0] pointer, bit [63:0] word);
    bit [31:0] answer;
    request(1'b1, {3'b100, pointer}, word[31:0], answer);
    request(1'b1, {3'b101, pointer}, word[63:32], answer);
  endtask

  task automatic register_expect(int index, bit [31:0] expected, string name);
    bit [31:0] answer;
    request(1'b0, 14'(index), 32'h0, answer);
    check(answer == expected, $sformatf("%s reads %08h, expected %08h", name, answer, expected));
  endtask

  // Core reset for 20 cycles; the copy log and the count of tree credits
  // start empty at its release
  task automatic reset_walker();
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    copies.delete();
    tree_credits = 0;
    rst_n = 1'b1;
  endtask

  // Core reset, and the table clear after it run to its end. Counted in
  // falling edges from the reset's release, clear_first is the first at
  // which cfg_busy is 1 and clear_last the last before it falls.
  int clear_first;
  int clear_last;

  task automatic reset_and_clear();
    int edges;
    reset_walker();
    clear_first = -1;
    edges       = 0;
    while ((clear_first < 0 || cfg_busy !== 1'b0) && edges < 1000) begin
      @(negedge clk);
      edges++;
      if (cfg_busy === 1'b1 && clear_first < 0)
        clear_first = edges;
    end
    clear_last = edges - 1;
    check(clear_first > 0 && edges < 1000, "no table clear after the core reset");
  endtask

  // Core reset, and a run of LENGTH trees valid back to back from the
  // falling edge OFFSET after its release, while the table clear runs, one
  // in each cycle: a hit on ROOT with SUBLSP in each place K of the run
  // whose bit HITS[K] is set, and a miss in each other place. The hits'
  // handles count up from HANDLE in steps of 100h, and the misses' from
  // MISS_HANDLE in steps of 1, each in the order of their pushes. Returns
  // at the clear's end, with CLEAR_LEFT the cycles that the clear ran after
  // the last push.
  task automatic push_into_clear(int offset, bit [10:0] root, bit [15:0] sublsp, bit [31:0] handle,
                                 int length, bit [TREE_DEPTH-1:0] hits, bit [31:0] miss_handle,
                                 output int clear_left);
    int hits_pushed;
    int misses_pushed;
    reset_walker();
    repeat (offset) @(negedge clk);
    tree_valid    = 1'b1;
    hits_pushed   = 0;
    misses_pushed = 0;
    for (int k = 0; k < length; k++) begin
      check(cfg_busy === 1'b1, $sformatf("walker not busy %0d cycles into its clear", offset + k));
      if (hits[k]) begin
        tree_data = {1'b1, root, sublsp, handle + 32'(hits_pushed << 8)};
        hits_pushed++;
      end else begin
        tree_data = {1'b0, 11'h0, 16'h0, miss_handle + 32'(misses_pushed)};
        misses_pushed++;
      end
      @(negedge clk);
    end
    tree_valid = 1'b0;
    tree_data  = '0;
    clear_left = 0;
    while (cfg_busy === 1'b1 && clear_left < 400) begin
      @(negedge clk);
      clear_left++;
    end
    check(clear_left < 400, $sformatf("clear still running 400 cycles after the push at %0d", offset));
  endtask

  task automatic wait_copies(int count);
    int waited;
    waited = 0;
    while (copies.size() < count && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    check(copies.size() == count, $sformatf("%0d copies, expected %0d", copies.size(), count));
  endtask

  // ==========================================================================
  // STATUS clear against a drop (ECO revision)
  // ==========================================================================

  // A tree on node D, whose link is failed and which has no bypass, and its
  // sibling H, which is healthy and last: the ECO revision drops D's copy,
  // which sets STATUS bit 0, and sends H's.
  localparam bit [10:0] DROP_NODE    = 11'h010;
  localparam bit [10:0] DROP_SIBLING = 11'h011;
  localparam bit [5:0]  DROP_LINK    = 6'd9;
  localparam bit [5:0]  KEPT_LINK    = 6'd10;
  localparam bit [19:0] KEPT_LABEL   = 20'h6E6E6;
  localparam int        DROP_SPAN    = 24;
  localparam int        DROP_LEAD    = 8;

  // One trial: STATUS cleared and read as 0 with the walker idle, then the
  // tree pushed after DROP_LEAD cycles and one request to STATUS after OFFSET
  // cycles: a read (CLEAR 0) or a write of 1 (CLEAR 1). OUTCOME is the read's data bit 0,
  // or bit 0 read back after the walk for a write.
  task automatic drop_trial(bit clear, int offset, bit [31:0] handle, output bit outcome);
    bit [31:0] answer;
    int        sent;
    request(1'b1, 14'd0, 32'h1, answer);
    register_expect(0, 32'h0, $sformatf("STATUS before the trial at offset %0d", offset));
    sent = copies.size();
    fork
      begin
        repeat (DROP_LEAD) @(negedge clk);
        push_tree(1'b1, DROP_NODE, 16'h0E60, handle);
      end
      begin
        repeat (offset) @(negedge clk);
        request(clear, 14'd0, clear ? 32'h1 : 32'h0, answer);
      end
    join
    wait_copies(sent + 1);
    if (copies.size() > sent)
      check(copies[sent] == make_copy(handle, KEPT_LINK, KEPT_LABEL, 20'h0, 1'b1),
            $sformatf("copy %020h of the trial at offset %0d, expected only the sibling's", copies[sent], offset));
    repeat (4) @(negedge clk);
    if (clear)
      request(1'b0, 14'd0, 32'h0, answer);
    outcome = answer[0];
  endtask

  // A read returns the value that STATUS holds in the cycle in which a write
  // of the same request would act, so the first offset at which a read
  // returns 1 is the cycle after the drop. A write at the offset before it
  // meets the drop in one cycle, and the drop must win (doc/interface.rst
  // sections 8.3 and 9): a write leaves STATUS at 0 only from the offset at
  // which a read first returns 1.
  task automatic drop_clear();
    bit        read_one[DROP_SPAN];
    bit        clear_one[DROP_SPAN];
    int        first_read_one;
    int        first_clear_zero;
    bit [31:0] answer;

    reset_and_clear();
    node_write(DROP_NODE, make_node(DROP_LINK, 20'hD40D4, DROP_SIBLING, 11'h0, 1'b0, 1'b0));
    node_write(DROP_SIBLING, make_node(KEPT_LINK, KEPT_LABEL, 11'h0, 11'h0, 1'b1, 1'b0));
    fail_map = 64'h1 << DROP_LINK;
    repeat (4) @(negedge clk);

    for (int offset = 0; offset < DROP_SPAN; offset++) begin
      drop_trial(1'b0, offset, 32'hD0C0_0000 + 32'(offset), read_one[offset]);
      drop_trial(1'b1, offset, 32'hD0C1_0000 + 32'(offset), clear_one[offset]);
    end

    first_read_one   = DROP_SPAN;
    first_clear_zero = DROP_SPAN;
    for (int offset = DROP_SPAN - 1; offset >= 0; offset--) begin
      if (read_one[offset])
        first_read_one = offset;
      if (!clear_one[offset])
        first_clear_zero = offset;
    end
    $display("drop_clear: a read of STATUS returns 1 from offset %0d, a clearing write leaves 0 from offset %0d",
             first_read_one, first_clear_zero);
    for (int offset = 0; offset < DROP_SPAN; offset++) begin
      check(read_one[offset] == (offset >= first_read_one),
            $sformatf("STATUS read at offset %0d returns %0d out of order", offset, read_one[offset]));
      check(clear_one[offset] == (offset < first_clear_zero),
            $sformatf("STATUS after a clear at offset %0d is %0d out of order", offset, clear_one[offset]));
    end
    check(first_read_one > 0 && first_read_one < DROP_SPAN,
          $sformatf("the drop lies outside the %0d offsets tried", DROP_SPAN));
    if (first_clear_zero == first_read_one - 1)
      fail("a clearing write in the drop's cycle won over the drop");
    else
      check(first_clear_zero == first_read_one,
            $sformatf("a clearing write leaves 0 from offset %0d, the drop is seen from offset %0d",
                      first_clear_zero, first_read_one));

    // A write with bit 0 at 0 leaves the bit set
    push_tree(1'b1, DROP_NODE, 16'h0E60, 32'hD0C2_0000);
    wait_copies(2 * DROP_SPAN + 1);
    repeat (4) @(negedge clk);
    request(1'b1, 14'd0, 32'hFFFF_FFFE, answer);
    register_expect(0, 32'h1, "STATUS after a write with bit 0 at 0");
    request(1'b1, 14'd0, 32'h1, answer);
    register_expect(0, 32'h0, "STATUS after its clear");
  endtask

  // ==========================================================================
  // A hit during the table clear (both revisions)
  // ==========================================================================

  // Node CLEAR_ROOT lies in row 255 of its bank, the last row the clear
  // writes. It is written with a one-node list before a second reset, and a
  // run of trees with one or more hits on it is pushed into the clear that
  // follows. The walker must hold the trees until the clear ends and then
  // walk the cleared table: the root and every later read see the zero
  // word, whose link, label and sibling are 0 and whose last flag is 0, so
  // each hit's walk loops on node 0 and the walk-length limit ends it
  // (doc/interface.rst section 5.2) with WALK_LIMIT copies of link 0 and
  // label 0, the last of them flagged, and one limit error on node 0. The
  // walks and the misses' release notices come in the order of the pushes,
  // and the walker returns one tree credit for each tree pushed.
  //
  // Four rounds print their figures: the hit alone in the clear's first
  // cycle, 40 cycles after the reset's release with a miss right behind it,
  // alone in its last cycle, in which row 255 is written, and in its middle
  // cycle with TREE_DEPTH - 1 misses behind it, so that the clear fills the
  // tree queue. The sweep that follows pushes the hit alone in every cycle
  // of the clear; runs of 2 to TREE_DEPTH trees from the middle cycle with
  // the hit in each place of the run, with two hits in each pair of places,
  // and (from 3 trees) with every set of three or more hits; runs of 2 to
  // TREE_DEPTH trees from the clear's first cycle and ending in its last
  // cycle, with every set of hits; and runs of TREE_DEPTH trees with hits
  // in every place from each cycle of the clear in which they fit.
  localparam bit [10:0] CLEAR_ROOT   = 11'h7FF;
  localparam bit [15:0] CLEAR_SUBLSP = 16'h0C1E;
  localparam int        CLEAR_COPIES = p2mp_model_pkg::WALK_LIMIT;

  // Pushes at the clear's first, middle and last cycle, as measured by the
  // round's first reset, and runs whose last tree is pushed in its last
  // cycle
  localparam int AT_CLEAR_FIRST    = -1;
  localparam int AT_CLEAR_MIDDLE   = -2;
  localparam int AT_CLEAR_LAST     = -3;
  localparam int ENDING_CLEAR_LAST = -4;

  // One round: a run of LENGTH trees with hits in the places whose bits of
  // HITS are set, the first pushed OFFSET cycles after the reset's release
  // or in one of the cycles above; WRONG_ROUND is set when any check of the
  // round fails.
  task automatic clear_hit_round(int offset, int length, bit [TREE_DEPTH-1:0] hits, bit [31:0] handle,
                                 bit show, output bit wrong_round);
    bit [31:0] miss_handle;
    bit [79:0] expected[$];
    int        errors_before;
    int        hit_count;
    int        misses;
    int        behind;
    int        clear_left;
    int        waited;
    int        sent;
    int        wrong;

    // The copy stream that the round must give: for each place of the run
    // in push order, a hit's walk or a miss's release notice
    errors_before = errors;
    miss_handle   = handle + 32'd1;
    hit_count     = 0;
    misses        = 0;
    behind        = 0;
    for (int k = 0; k < length; k++) begin
      if (hits[k]) begin
        for (int c = 0; c < CLEAR_COPIES; c++)
          expected.push_back(make_copy(handle + 32'(hit_count << 8), 6'd0, 20'h0, 20'h0, c == CLEAR_COPIES - 1));
        hit_count++;
        behind = 0;
      end else begin
        expected.push_back(release_notice(miss_handle + 32'(misses)));
        misses++;
        behind++;
      end
    end

    // The one-node list written after a whole clear, then a second reset
    // with the run pushed into its clear
    reset_and_clear();
    if (offset == AT_CLEAR_FIRST)
      offset = clear_first;
    else if (offset == AT_CLEAR_MIDDLE)
      offset = (clear_first + clear_last) / 2;
    else if (offset == AT_CLEAR_LAST)
      offset = clear_last;
    else if (offset == ENDING_CLEAR_LAST)
      offset = clear_last - (length - 1);
    node_write(CLEAR_ROOT, make_node(6'd7, 20'hC1EA7, 11'h0, 11'h0, 1'b1, 1'b0));
    push_into_clear(offset, CLEAR_ROOT, CLEAR_SUBLSP, handle, length, hits, miss_handle, clear_left);
    check(clear_left == clear_last - offset - (length - 1),
          $sformatf("clear ended %0d cycles after the push at %0d, expected at cycle %0d", clear_left, offset, clear_last));

    // The walks over the cleared table, until they have sent their copies
    // or have sent none for 100 cycles
    waited = 0;
    sent   = 0;
    while (copies.size() < expected.size() && waited < 100) begin
      @(negedge clk);
      if (copies.size() != sent) begin
        sent   = copies.size();
        waited = 0;
      end else begin
        waited++;
      end
    end
    repeat (20) @(negedge clk);
    check(copies.size() == expected.size(),
          $sformatf("%0d copies from the cleared table, expected %0d (push at %0d)",
                    copies.size(), expected.size(), offset));
    wrong = 0;
    foreach (copies[i]) begin
      if (i >= expected.size() || copies[i] != expected[i]) begin
        if (wrong == 0)
          fail($sformatf("copy %0d is %020h, expected %020h (push at %0d, run of %0d trees with hits %b)",
                         i, copies[i], i < expected.size() ? expected[i] : 80'h0, offset, length, hits));
        wrong++;
      end
    end
    check(tree_credits == length,
          $sformatf("%0d tree credits after the walks, expected %0d (push at %0d)", tree_credits, length, offset));
    if (show)
      $display("clear_hit: push at %0d of the clear's cycles %0d to %0d, %0d misses behind it: %0d copies and %0d tree credits after the clear, %0d copies wrong",
               offset, clear_first, clear_last, behind, copies.size(), tree_credits, wrong);
    register_expect(1, 32'h0, $sformatf("PARITY_ERRORS after the walk of the cleared table (push at %0d)", offset));
    register_expect(2, 32'(hit_count), $sformatf("LIMIT_ERRORS after the walk of the cleared table (push at %0d)", offset));
    register_expect(3, {1'b1, 3'b000, CLEAR_SUBLSP, 1'b1, 11'h0},
                    $sformatf("FIRST_ERROR after the walk of the cleared table (push at %0d)", offset));
    wrong_round = errors != errors_before;
  endtask

  // One round of a sweep, counted in ROUNDS and, when any of its checks
  // fails, in FAILED
  task automatic sweep_round(int offset, int length, bit [TREE_DEPTH-1:0] hits, bit [31:0] handle,
                             inout int rounds, inout int failed);
    bit wrong_round;
    clear_hit_round(offset, length, hits, handle, 1'b0, wrong_round);
    rounds++;
    failed += int'(wrong_round);
  endtask

  task automatic clear_hit();
    bit wrong_round;
    int first;
    int last;
    int rounds;
    int failed;

    clear_hit_round(AT_CLEAR_FIRST, 1, 'b1, 32'hC1EA_0003, 1'b1, wrong_round);
    clear_hit_round(40, 2, 'b1, 32'hC1EA_0103, 1'b1, wrong_round);
    clear_hit_round(AT_CLEAR_LAST, 1, 'b1, 32'hC1EA_0203, 1'b1, wrong_round);
    clear_hit_round(AT_CLEAR_MIDDLE, TREE_DEPTH, 'b1, 32'hC1EA_0303, 1'b1, wrong_round);

    // The sweep: the hit alone in every cycle of the clear
    first  = clear_first;
    last   = clear_last;
    rounds = 0;
    failed = 0;
    for (int offset = first; offset <= last; offset++)
      sweep_round(offset, 1, 'b1, 32'hC2EA_0000 + 32'(offset << 4), rounds, failed);
    $display("clear_hit sweep: the hit alone in each of the clear's cycles %0d to %0d: %0d rounds, %0d of them failed",
             first, last, rounds, failed);

    // Runs of 2 to TREE_DEPTH trees from the middle cycle with the hit in
    // each place, but for the first place of the longest run, which the
    // fourth printed round pushes
    rounds = 0;
    failed = 0;
    for (int length = 2; length <= TREE_DEPTH; length++)
      for (int place = 0; place < length; place++)
        if (length < TREE_DEPTH || place > 0)
          sweep_round(AT_CLEAR_MIDDLE, length, TREE_DEPTH'(1) << place,
                      32'hC3EA_0000 + 32'(length << 12) + 32'(place << 4), rounds, failed);
    $display("clear_hit sweep: one hit in each place of runs of 2 to %0d trees from the middle cycle: %0d rounds, %0d of them failed",
             TREE_DEPTH, rounds, failed);

    // The same runs with two hits, in each pair of places
    rounds = 0;
    failed = 0;
    for (int length = 2; length <= TREE_DEPTH; length++)
      for (int place = 0; place < length; place++)
        for (int second = place + 1; second < length; second++)
          sweep_round(AT_CLEAR_MIDDLE, length, (TREE_DEPTH'(1) << place) | (TREE_DEPTH'(1) << second),
                      32'hC4EA_0000 + 32'(length << 12) + 32'(place << 4) + 32'(second << 8), rounds, failed);
    $display("clear_hit sweep: two hits in each pair of places of runs of 2 to %0d trees from the middle cycle: %0d rounds, %0d of them failed",
             TREE_DEPTH, rounds, failed);

    // Runs of 3 to TREE_DEPTH trees from the middle cycle with every set of
    // three or more hits
    rounds = 0;
    failed = 0;
    for (int length = 3; length <= TREE_DEPTH; length++)
      for (int pattern = 0; pattern < (1 << length); pattern++)
        if ($countones(pattern) >= 3)
          sweep_round(AT_CLEAR_MIDDLE, length, TREE_DEPTH'(pattern),
                      32'hC500_0000 + 32'(length << 20) + 32'(pattern << 12), rounds, failed);
    $display("clear_hit sweep: every set of three or more hits in runs of 3 to %0d trees from the middle cycle: %0d rounds, %0d of them failed",
             TREE_DEPTH, rounds, failed);

    // Runs of 2 to TREE_DEPTH trees pushed from the clear's first cycle, and
    // runs whose last tree is pushed in its last cycle, with every set of
    // hits
    rounds = 0;
    failed = 0;
    for (int start = 0; start < 2; start++)
      for (int length = 2; length <= TREE_DEPTH; length++)
        for (int pattern = 1; pattern < (1 << length); pattern++)
          sweep_round(start == 0 ? AT_CLEAR_FIRST : ENDING_CLEAR_LAST, length, TREE_DEPTH'(pattern),
                      32'hC600_0000 + 32'(start << 23) + 32'(length << 19) + 32'(pattern << 11), rounds, failed);
    $display("clear_hit sweep: every set of hits in runs of 2 to %0d trees from the clear's first cycle and ending in its last: %0d rounds, %0d of them failed",
             TREE_DEPTH, rounds, failed);

    // Runs of TREE_DEPTH trees, as many as the tree queue holds, with hits
    // in every place, from each cycle of the clear in which they fit
    rounds = 0;
    failed = 0;
    for (int offset = first; offset <= last - (TREE_DEPTH - 1); offset++)
      sweep_round(offset, TREE_DEPTH, '1, 32'hC700_0000 + 32'(offset << 12), rounds, failed);
    $display("clear_hit sweep: runs of %0d trees with hits in every place from each of the clear's cycles %0d to %0d: %0d rounds, %0d of them failed",
             TREE_DEPTH, first, last - (TREE_DEPTH - 1), rounds, failed);
  endtask

  // Rules of the base revision's ports: a tree during the table clear, a
  // node parity error and the answers to writes
  task automatic ports();
    int        clear_left;
    bit [63:0] word;
    bit [79:0] expected;

    // A miss pushed while the table clear runs, which goes on for more than
    // 100 cycles after it
    push_into_clear(40, 11'h0, 16'h0, '0, 1, '0, 32'hC1EA_0001, clear_left);
    check(clear_left > 100, $sformatf("clear ended %0d cycles after the push", clear_left));
    wait_copies(1);
    if (copies.size() > 0)
      check(copies[0] == release_notice(32'hC1EA_0001),
            $sformatf("release notice %020h after the clear", copies[0]));

    // A node with bad parity raises PARITY_ERRORS and FIRST_ERROR
    word     = make_node(6'd5, 20'hBEEF5, 11'h0, 11'h0, 1'b1, 1'b0);
    word[63] = ~word[63];
    node_write(11'h123, word);
    push_tree(1'b1, 11'h123, 16'h0ABC, 32'hC1EA_0002);
    wait_copies(2);
    expected = make_copy(32'hC1EA_0002, 6'd5, 20'hBEEF5, 20'h0, 1'b1);
    if (copies.size() > 1)
      check(copies[1] == expected, $sformatf("copy %020h, expected %020h", copies[1], expected));
    register_expect(1, 32'h1, "PARITY_ERRORS");
    register_expect(3, {1'b1, 3'b000, 16'h0ABC, 1'b0, 11'h123}, "FIRST_ERROR");

    // Writes to set registers are answered with 0 (checked in walker_checks)
    begin
      bit [31:0] answer;
      request(1'b1, 14'd1, 32'hFFFF_FFFF, answer);
      request(1'b1, 14'd3, 32'h0000_0000, answer);
    end
    register_expect(1, 32'h0, "PARITY_ERRORS after its clear");
    register_expect(3, 32'h0, "FIRST_ERROR after its clear");
  endtask

  // ==========================================================================
  // Configuration port through a reset (both revisions)
  // ==========================================================================

  // Requests that the master takes in turn: a read of register 0 (STATUS
  // in the ECO revision), a write of beat 1 and a read of beat 0 of node
  // CFG_NODE, all with data 0, so every answer of the test carries data 0.
  localparam int        CFG_KINDS               = 3;
  localparam bit [10:0] CFG_NODE                = 11'h2A5;
  localparam bit [13:0] CFG_ADDRESS [CFG_KINDS] = '{14'h0000, {3'b101, CFG_NODE}, {3'b100, CFG_NODE}};
  localparam bit        CFG_WRITE   [CFG_KINDS] = '{1'b0, 1'b1, 1'b0};
  localparam string     CFG_NAME    [CFG_KINDS] = '{"register read", "node write of beat 1",
                                                    "node read of beat 0"};

  `include "cfg_reset_master.svh"

  // rst_n low for LOW_CYCLES, from just after edge 0 to just after edge
  // LOW_CYCLES, in the edges that cfg_port_reset counts beside it
  task automatic walker_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Every length of reset with each request of the master sampled first at
  // edge 1 or at edge 2
  task automatic cfg_reset();
    int lengths[$] = '{1, 2, 3, 14, 40};
    int resets;
    int failed_resets;
    bit failed;

    // Staging register loaded by a whole node write before the resets
    reset_and_clear();
    node_write(CFG_NODE, 64'h0);
    resets        = 0;
    failed_resets = 0;
    foreach (lengths[i]) begin
      for (int late = 0; late < 2; late++) begin
        for (int kind = 0; kind < CFG_KINDS; kind++) begin
          cfg_pause(20);
          fork
            walker_reset(lengths[i]);
            cfg_port_reset(lengths[i], late != 0, kind, failed);
          join
          resets++;
          failed_resets += int'(failed);
        end
      end
    end
    cfg_pause(20);
    check(cfg_dropped == resets / 2, $sformatf("%0d requests dropped at edge 1, expected %0d", cfg_dropped, resets / 2));
    $display("cfg_reset: %0d lengths, %0d resets, %0d failed, %0d requests, %0d answered, %0d dropped at edge 1",
             lengths.size(), resets, failed_resets, cfg_sent, cfg_answered, cfg_dropped);
  endtask

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  initial begin
    errors        = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ports";
    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    if (test_name != "ports" && test_name != "drop_clear" && test_name != "clear_hit" && test_name != "cfg_reset")
      fail($sformatf("unknown test %s", test_name));
    if (revision != "base" && revision != "eco")
      fail($sformatf("unknown revision %s", revision));
    if (test_name == "drop_clear" && revision != "eco")
      fail("the drop_clear test needs the ECO revision (+revision=eco)");
    rst_n         = 1'b1;
    tree_valid    = 1'b0;
    tree_data     = '0;
    fail_map      = '0;
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr  = '0;
    cfg_req_data  = '0;

    if (test_name == "ports")
      ports();
    else if (test_name == "drop_clear")
      drop_clear();
    else if (test_name == "clear_hit")
      clear_hit();
    else if (test_name == "cfg_reset")
      cfg_reset();

    repeat (20) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_failure);
    $finish;
  end

  // Watchdog: clear_hit runs 2,011 rounds of some 4,500 to 19,000 cycles
  // each, which end near 33.7 ms at the default period
  initial begin
    if ($test$plusargs("test=clear_hit"))
      #(50_000_000.0);
    else
      #(50_000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
