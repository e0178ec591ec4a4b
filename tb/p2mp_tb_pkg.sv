// ============================================================================
// p2mp_tb_pkg.sv
// Scoreboard and common state of the testbench
// ============================================================================

package p2mp_tb_pkg;

  import p2mp_model_pkg::*;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    errors;
  string first_failure;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_failure = message;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // ==========================================================================
  // Cycle counts and bench controls
  // ==========================================================================

  longint cycle;
  longint ring_cycle;

  bit     core_in_reset;
  bit     monitors_on;
  int     egress_mode;
  int     egress_ready_percent;
  bit     timing_check;
  bit     fairness_check;
  bit     latency_check;

  // ==========================================================================
  // Failure-map history
  // ==========================================================================

  longint     map_edge[$];
  bit [63:0]  map_value[$];

  function automatic void note_fail_map(longint at_edge, bit [63:0] value);
    if (map_value.size() == 0 || map_value[$] != value) begin
      map_edge.push_back(at_edge);
      map_value.push_back(value);
    end
  endfunction

  function automatic int map_index_at(longint at_edge);
    int index;
    index = 0;
    for (int i = 0; i < map_edge.size(); i++)
      if (map_edge[i] <= at_edge)
        index = i;
    return index;
  endfunction

  // ==========================================================================
  // Expected packets
  // ==========================================================================

  class packet;
    bit [31:0]   handle;
    int          slice;
    longint      accept_edge;
    lookup_t     looks[$];
    walk_result  candidates[$];
    int          candidate_map[$];
    int          candidate_look[$];
    bit          candidate_new[$];
    int          index;
    longint      first_visible;
    longint      first_transfer;
  endclass

  packet   pending [SLICES][$];
  packet   current;
  int      snapshot_floor;
  longint  packets_done;
  longint  packets_accepted [SLICES];
  longint  copies_seen;
  bit [31:0] next_handle [SLICES];

  // Window of the workload figure
  longint  window_start;
  longint  window_slots;
  longint  last_transfer;
  bit      window_open;

  // Last complete packet
  walk_result last_done_walk;
  lookup_t    last_done_look;
  bit [31:0]  last_done_handle;
  longint     last_done_visible;
  longint     last_done_span;
  int         last_done_copies;

  // Table state seen by descriptors that met a table write
  bit      newer_state_seen [SLICES];

  // Node being rewritten with a changed word. Walks may see the old or the
  // new word, each whole, and none sees the old once one has seen the new.
  bit        node_change_active;
  bit [10:0] node_change_pointer;
  bit [63:0] node_change_new;
  bit [63:0] node_change_other;
  bit        node_new_seen;

  // Latency
  int      latency_max;
  int      latency_count;

  // Fairness
  bit      passed_over [SLICES][SLICES];

  function automatic bit [31:0] new_handle(int slice);
    bit [31:0] handle;
    handle               = {slice[1:0], next_handle[slice][29:0]};
    next_handle[slice]   = next_handle[slice] + 1;
    return handle;
  endfunction

  // Accepted descriptor, looked up in the tables as they stand now
  function automatic void accept(int slice, bit [63:0] desc, longint at_edge);
    packet   item;
    lookup_t result;
    item             = new();
    item.handle      = desc[63:32];
    item.slice       = slice;
    item.accept_edge = at_edge;
    result           = lookup(slice, desc);
    item.looks.push_back(result);
    if (result.parity_error)
      note_slice_error(slice, result.first_error);
    pending[slice].push_back(item);
    packets_accepted[slice]++;
  endfunction

  // Accepted descriptor that may see either of two table states
  function automatic void accept_either(int slice, bit [63:0] desc, longint at_edge, lookup_t other);
    accept(slice, desc, at_edge);
    pending[slice][$].looks.push_back(other);
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++)
      total += pending[s].size();
    return total;
  endfunction

  // Drop everything in flight, as after a core reset
  function automatic void flush();
    for (int s = 0; s < SLICES; s++)
      pending[s].delete();
    current = null;
    snapshot_floor = map_edge.size() - 1;
    for (int s = 0; s < SLICES; s++)
      for (int t = 0; t < SLICES; t++)
        passed_over[s][t] = 1'b0;
    window_open = 1'b0;
  endfunction

  function automatic string show_copy(bit [79:0] desc);
    return $sformatf("{copy %0d last %0d tunnel %05h label %05h link %0d handle %08h}",
                     desc[79], desc[78], desc[77:58], desc[57:38], desc[37:32], desc[31:0]);
  endfunction

  // Walk of one lookup under one map, with the other word of a changed node if asked
  function automatic void add_candidate(packet item, int look, int map, bit other_word);
    bit [63:0] saved;
    saved = node[node_change_pointer];
    if (other_word)
      node[node_change_pointer] = node_change_other;
    item.candidates.push_back(walk(item.looks[look].hit, item.looks[look].root, item.looks[look].sublsp,
                                   item.handle, map_value[map]));
    item.candidate_map.push_back(map);
    item.candidate_look.push_back(look);
    item.candidate_new.push_back(node[node_change_pointer] == node_change_new);
    node[node_change_pointer] = saved;
  endfunction

  // Start of a changed-node rewrite, before its request is sent. The packet
  // on egress gets the walks with the new word that agree with its copies so
  // far. The walks in flight must have left the node of the last rewrite.
  function automatic void node_change_begin(bit [10:0] pointer, bit [63:0] new_word);
    int count;
    node_change_active  = 1'b1;
    node_change_pointer = pointer;
    node_change_new     = new_word;
    node_change_other   = new_word;
    node_new_seen       = 1'b0;
    if (current == null)
      return;

    // Its walks so far were all made with the old word
    count = current.candidates.size();
    foreach (current.candidate_new[k])
      current.candidate_new[k] = 1'b0;
    for (int k = 0; k < count; k++) begin
      bit agree;
      add_candidate(current, current.candidate_look[k], current.candidate_map[k], 1'b1);
      agree = current.candidates[$].copies.size() >= current.index;
      for (int i = 0; i < current.index && agree; i++)
        agree = current.candidates[$].copies[i].desc == current.candidates[k].copies[i].desc;
      if (!agree) begin
        void'(current.candidates.pop_back());
        void'(current.candidate_map.pop_back());
        void'(current.candidate_look.pop_back());
        void'(current.candidate_new.pop_back());
      end
    end
  endfunction

  // Packet start, with its candidate walks
  function automatic void start_packet(bit [79:0] desc, longint visible);
    int     slice;
    int     last_map;
    int     first_map;
    packet  item;
    slice = desc[31:30];
    if (pending[slice].size() == 0) begin
      fail($sformatf("egress %s with no packet of slice %0d outstanding", show_copy(desc), slice));
      return;
    end
    item = pending[slice][0];
    if (item.handle != desc[31:0]) begin
      fail($sformatf("slice %0d order: expected handle %08h, egress %s", slice, item.handle, show_copy(desc)));
      return;
    end

    // Fairness among slices that stay backlogged
    if (fairness_check) begin
      for (int s = 0; s < SLICES; s++) begin
        if (s != slice) begin
          if (passed_over[s][slice] && pending[s].size() >= 24)
            fail($sformatf("slice %0d served twice while slice %0d had %0d packets waiting",
                           slice, s, pending[s].size()));
          passed_over[s][slice] = pending[s].size() >= 24;
        end
      end
    end
    for (int t = 0; t < SLICES; t++)
      passed_over[slice][t] = 1'b0;

    // Root read at most 2 cycles before the copy is visible, snapshot 2 before
    // that. The snapshot is never older than the map at the accepting edge, nor
    // older than the one the packet before it used.
    last_map  = map_index_at(visible - 4);
    first_map = map_index_at(item.accept_edge);
    if (first_map < snapshot_floor)
      first_map = snapshot_floor;
    if (first_map > last_map)
      first_map = last_map;
    item.candidates.delete();
    item.candidate_map.delete();
    item.candidate_look.delete();
    item.candidate_new.delete();
    foreach (item.looks[l]) begin
      for (int m = first_map; m <= last_map; m++) begin
        add_candidate(item, l, m, 1'b0);
        if (node_change_active)
          add_candidate(item, l, m, 1'b1);
      end
    end
    item.index         = 0;
    item.first_visible = visible;
    current            = item;
  endfunction

  // One descriptor taken at egress
  function automatic void egress_copy(bit [79:0] desc, longint visible, longint transfer);
    walk_result kept[$];
    int         kept_map[$];
    int         kept_look[$];
    bit         kept_new[$];
    int         slots;

    copies_seen++;
    if (current == null)
      start_packet(desc, visible);
    if (current == null)
      return;

    slots = 0;
    foreach (current.candidates[k]) begin
      if (current.index < current.candidates[k].copies.size() &&
          current.candidates[k].copies[current.index].desc == desc) begin
        kept.push_back(current.candidates[k]);
        kept_map.push_back(current.candidate_map[k]);
        kept_look.push_back(current.candidate_look[k]);
        kept_new.push_back(current.candidate_new[k]);
      end
    end
    if (kept.size() == 0) begin
      walk_result first;
      first = current.candidates[0];
      if (current.index < first.copies.size())
        fail($sformatf("copy %0d of handle %08h: expected %s, egress %s", current.index, current.handle,
                       show_copy(first.copies[current.index].desc), show_copy(desc)));
      else
        fail($sformatf("copy %0d of handle %08h beyond the list: egress %s", current.index,
                       current.handle, show_copy(desc)));
      current = null;
      return;
    end
    current.candidates    = kept;
    current.candidate_map  = kept_map;
    current.candidate_look = kept_look;
    current.candidate_new  = kept_new;
    slots                  = int'(kept[0].copies[current.index].slots);

    // First copy 8 cycles after the accepting edge, one more for each read
    // before it (a bypassed root, or dropped nodes in the ECO revision)
    if (latency_check && current.index == 0) begin
      int latency;
      int expected;
      latency  = int'(visible - current.accept_edge);
      expected = 7 + int'(kept[0].copies[0].slots);
      if (latency != expected)
        fail($sformatf("first copy of handle %08h %0d cycles after its accepting edge, expected %0d",
                       current.handle, latency, expected));
      if (kept[0].copies[0].slots == 1 && latency > latency_max)
        latency_max = latency;
      latency_count++;
    end

    // One read per cycle while the walker has work and egress is ready
    if (timing_check) begin
      if (window_open) begin
        if (transfer - last_transfer != slots)
          fail($sformatf("copy stream gap: %0d cycles before %s, model %0d", transfer - last_transfer,
                         show_copy(desc), slots));
        window_slots += slots;
      end else begin
        window_open  = 1'b1;
        window_start = transfer;
        window_slots = 0;
      end
    end
    last_transfer = transfer;
    if (current.index == 0)
      current.first_transfer = transfer;

    current.index++;
    if (desc[FIELD_LAST]) begin
      note_walk_errors(kept[0]);
      last_done_walk    = kept[0];
      last_done_handle  = current.handle;
      last_done_visible = current.first_visible;
      last_done_look    = current.looks[kept_look[0]];
      last_done_span    = transfer - current.first_transfer + 1;
      last_done_copies  = current.index;

      // Order of a changed node against the walks
      if (node_change_active && kept_new.size() > 0) begin
        bit old_kept;
        bit new_kept;
        old_kept = 1'b0;
        new_kept = 1'b0;
        foreach (kept_new[k]) begin
          old_kept |= !kept_new[k];
          new_kept |= kept_new[k];
        end
        if (old_kept && !new_kept && node_new_seen)
          fail($sformatf("handle %08h saw the old word of node %0d after an earlier walk saw the new one",
                         current.handle, node_change_pointer));
        if (new_kept && !old_kept)
          node_new_seen = 1'b1;
      end

      // Later packets take this map or a newer one
      foreach (kept_map[k])
        if (k == 0 || kept_map[k] < snapshot_floor)
          snapshot_floor = kept_map[k];

      // Once a lookup has seen the new word, no later one of the slice sees the old
      if (current.looks.size() > 1) begin
        bit old_kept;
        bit new_kept;
        old_kept = 1'b0;
        new_kept = 1'b0;
        foreach (kept_look[k]) begin
          old_kept |= kept_look[k] == 0;
          new_kept |= kept_look[k] != 0;
        end
        if (old_kept && !new_kept && newer_state_seen[current.slice])
          fail($sformatf("handle %08h saw the old table word after an earlier lookup saw the new one",
                         current.handle));
        if (new_kept && !old_kept)
          newer_state_seen[current.slice] = 1'b1;
      end
      void'(pending[current.slice].pop_front());
      packets_done++;
      current = null;
    end
  endfunction

endpackage
