// ============================================================================
// p2mp_model_pkg.sv
// Reference model of lookups, walks and registers
// ============================================================================

package p2mp_model_pkg;

  // ==========================================================================
  // Sizes and field positions
  // ==========================================================================

  localparam int SLICES      = 4;
  localparam int BANKS       = 4;
  localparam int ROWS        = 256;
  localparam int NODES       = 2048;
  localparam int NODE_BANKS  = 8;
  localparam int WALK_LIMIT  = 2048;
  localparam int SOURCES     = 5;
  localparam int WALKER      = 4;

  localparam int FIELD_HANDLE = 0;
  localparam int FIELD_LINK   = 32;
  localparam int FIELD_LABEL  = 38;
  localparam int FIELD_TUNNEL = 58;
  localparam int FIELD_LAST   = 78;
  localparam int FIELD_COPY   = 79;

  // Revision under test, set by the bench before the first walk. The ECO
  // revision drops the copy of a failed node without a bypass pointer.
  bit eco_revision;

  // ==========================================================================
  // Tables
  // ==========================================================================

  bit [127:0] bucket [SLICES][BANKS][ROWS];
  bit [63:0]  node   [NODES];

  function automatic void clear_tables();
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < BANKS; b++)
        for (int r = 0; r < ROWS; r++)
          bucket[s][b][r] = '0;
    for (int n = 0; n < NODES; n++)
      node[n] = '0;
  endfunction

  // ==========================================================================
  // Word builders
  // ==========================================================================

  // Even parity over all 64 bits, so bit 63 is the XOR of bits 62:0
  function automatic bit [63:0] with_parity(bit [63:0] word);
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic bit parity_good(bit [63:0] word);
    return ^word == 1'b0;
  endfunction

  function automatic bit [63:0] make_context(bit valid, bit [19:0] label, bit [11:0] iface,
                                             bit [15:0] sublsp, bit [10:0] root);
    bit [63:0] word;
    word        = '0;
    word[0]     = valid;
    word[20:1]  = label;
    word[32:21] = iface;
    word[48:33] = sublsp;
    word[59:49] = root;
    return with_parity(word);
  endfunction

  function automatic bit [63:0] make_node(bit [5:0] link, bit [19:0] label, bit [10:0] sibling,
                                          bit [10:0] bypass, bit last, bit has_bypass);
    bit [63:0] word;
    word        = '0;
    word[5:0]   = link;
    word[25:6]  = label;
    word[36:26] = sibling;
    word[47:37] = bypass;
    word[48]    = last;
    word[49]    = has_bypass;
    return with_parity(word);
  endfunction

  function automatic bit [63:0] make_desc(bit [19:0] label, bit [11:0] iface, bit [31:0] handle);
    return {handle, iface, label};
  endfunction

  function automatic bit [79:0] release_notice(bit [31:0] handle);
    bit [79:0] copy;
    copy              = '0;
    copy[31:0]        = handle;
    copy[FIELD_LAST]  = 1'b1;
    return copy;
  endfunction

  function automatic bit [79:0] make_copy(bit [31:0] handle, bit [5:0] link, bit [19:0] label,
                                          bit [19:0] tunnel, bit last);
    return {1'b1, last, tunnel, label, link, handle};
  endfunction

  // ==========================================================================
  // Row hashes
  // ==========================================================================

  function automatic bit [7:0] rotl(bit [7:0] x, int n);
    n = n % 8;
    if (n == 0)
      return x;
    return (x << n) | (x >> (8 - n));
  endfunction

  function automatic bit [7:0] rev(bit [7:0] x);
    bit [7:0] y;
    for (int i = 0; i < 8; i++)
      y[i] = x[7 - i];
    return y;
  endfunction

  function automatic bit [31:0] key_of(bit [19:0] label, bit [11:0] iface);
    return {iface, label};
  endfunction

  function automatic bit [7:0] row_hash(int bank, bit [31:0] key);
    bit [7:0] b0;
    bit [7:0] b1;
    bit [7:0] b2;
    bit [7:0] b3;
    b0 = key[7:0];
    b1 = key[15:8];
    b2 = key[23:16];
    b3 = key[31:24];
    case (bank)
      0:       return b0 ^ b1 ^ b2 ^ b3;
      1:       return b0 ^ rotl(b1, 1) ^ rotl(b2, 2) ^ rotl(b3, 3);
      2:       return rev(b0) ^ rotl(b1, 3) ^ rotl(b2, 5) ^ rotl(b3, 7);
      default: return rotl(b0, 4) ^ rev(b1) ^ b2 ^ rotl(b3, 6);
    endcase
  endfunction

  // ==========================================================================
  // Context placement
  // ==========================================================================

  typedef struct packed {
    bit       found;
    bit [1:0] bank;
    bit [7:0] row;
    bit       half;
  } place_t;

  // First free half among the four buckets of the key, from a chosen bank on
  function automatic place_t find_place(int slice, bit [19:0] label, bit [11:0] iface, int first_bank = 0);
    place_t    place;
    bit [31:0] key;
    bit [7:0]  row;
    int        w;
    place = '0;
    key   = key_of(label, iface);
    for (int step = 0; step < BANKS; step++) begin
      w   = (first_bank + step) % BANKS;
      row = row_hash(w, key);
      for (int c = 0; c < 2; c++) begin
        if (!place.found && !bucket[slice][w][row][64 * c]) begin
          place.found = 1'b1;
          place.bank  = w[1:0];
          place.row   = row;
          place.half  = c[0];
        end
      end
    end
    return place;
  endfunction

  // True when a key already has a valid context in one of its buckets
  function automatic bit key_present(int slice, bit [19:0] label, bit [11:0] iface);
    bit [31:0]  key;
    bit [63:0]  context_word;
    bit [7:0]   row;
    key = key_of(label, iface);
    for (int w = 0; w < BANKS; w++) begin
      row = row_hash(w, key);
      for (int c = 0; c < 2; c++) begin
        context_word = bucket[slice][w][row][64 * c +: 64];
        if (context_word[0] && context_word[20:1] == label && context_word[32:21] == iface)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Lookup
  // ==========================================================================

  typedef struct packed {
    bit        hit;
    bit [10:0] root;
    bit [15:0] sublsp;
    bit        parity_error;
    bit [31:0] first_error;
  } lookup_t;

  function automatic bit [31:0] slice_error_word(int bank, int row, int half, bit table_read);
    bit [31:0] word;
    word        = '0;
    word[7:0]   = row[7:0];
    word[9:8]   = bank[1:0];
    word[10]    = half[0];
    word[11]    = table_read;
    word[31]    = 1'b1;
    return word;
  endfunction

  function automatic lookup_t lookup(int slice, bit [63:0] desc);
    lookup_t    result;
    bit [31:0]  key;
    bit [7:0]   row;
    bit [63:0]  context_word;
    result = '0;
    key    = desc[31:0];
    for (int w = 0; w < BANKS; w++) begin
      row = row_hash(w, key);
      for (int c = 0; c < 2; c++) begin
        context_word = bucket[slice][w][row][64 * c +: 64];
        if (!parity_good(context_word) && !result.parity_error) begin
          result.parity_error = 1'b1;
          result.first_error  = slice_error_word(w, row, c, 1'b0);
        end
        if (!result.hit && context_word[0] &&
            context_word[20:1] == desc[19:0] && context_word[32:21] == desc[31:20]) begin
          result.hit    = 1'b1;
          result.root   = context_word[59:49];
          result.sublsp = context_word[48:33];
        end
      end
    end
    return result;
  endfunction

  // Parity of a table read of one bucket, lowest half first
  function automatic lookup_t bucket_read_check(int slice, int bank, int row);
    lookup_t   result;
    bit [63:0] context_word;
    result = '0;
    for (int c = 0; c < 2; c++) begin
      context_word = bucket[slice][bank][row][64 * c +: 64];
      if (!parity_good(context_word) && !result.parity_error) begin
        result.parity_error = 1'b1;
        result.first_error  = slice_error_word(bank, row, c, 1'b1);
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Walk
  // ==========================================================================

  // Slots are the node reads behind one descriptor, dropped reads before it
  // included, so the field holds a looping list of bypassed drops.
  typedef struct packed {
    bit [79:0] desc;
    bit [12:0] slots;
    bit        bypass;
  } copy_t;

  class walk_result;
    copy_t     copies[$];
    int        reads;
    int        parity_errors;
    bit        first_parity_valid;
    bit [10:0] first_parity_node;
    bit        limit;
    bit [10:0] limit_node;
    bit [15:0] sublsp;
    int        drops;

    function void note_read(bit [10:0] pointer, bit [63:0] word);
      reads++;
      if (!parity_good(word)) begin
        parity_errors++;
        if (!first_parity_valid) begin
          first_parity_valid = 1'b1;
          first_parity_node  = pointer;
        end
      end
    endfunction

    function int slots();
      int total;
      total = 0;
      foreach (copies[i])
        total += copies[i].slots;
      return total;
    endfunction
  endclass

  function automatic walk_result walk(bit hit, bit [10:0] root, bit [15:0] sublsp,
                                      bit [31:0] handle, bit [63:0] fail_map);
    walk_result result;
    copy_t      copy;
    bit [10:0]  pointer;
    bit [10:0]  bypass_pointer;
    bit [63:0]  list_word;
    bit [63:0]  bypass_word;
    bit         effective_last;
    bit         drop;
    int         count;
    int         dropped_reads;

    result        = new();
    result.sublsp = sublsp;

    if (!hit) begin
      copy.desc   = release_notice(handle);
      copy.slots  = 13'd1;
      copy.bypass = 1'b0;
      result.copies.push_back(copy);
      return result;
    end

    pointer       = root;
    count         = 0;
    dropped_reads = 0;
    forever begin
      list_word = node[pointer];
      result.note_read(pointer, list_word);
      count++;
      effective_last = list_word[48] || (count == WALK_LIMIT);
      if (count == WALK_LIMIT && !list_word[48]) begin
        result.limit      = 1'b1;
        result.limit_node = pointer;
      end

      // Failed list node with a bypass, detour through the bypass node
      if (fail_map[list_word[5:0]] && list_word[49]) begin
        bypass_pointer = list_word[47:37];
        bypass_word    = node[bypass_pointer];
        result.note_read(bypass_pointer, bypass_word);
        drop        = eco_revision && fail_map[bypass_word[5:0]] && !bypass_word[49];
        copy.desc   = make_copy(handle, bypass_word[5:0], list_word[25:6], bypass_word[25:6], effective_last);
        copy.slots  = 13'(dropped_reads + 2);
        copy.bypass = 1'b1;
      end else begin
        drop        = eco_revision && fail_map[list_word[5:0]];
        copy.desc   = make_copy(handle, list_word[5:0], list_word[25:6], 20'h0, effective_last);
        copy.slots  = 13'(dropped_reads + 1);
        copy.bypass = 1'b0;
      end

      // Dropped copy, replaced by a release notice when it would end the packet
      if (drop) begin
        result.drops++;
        if (effective_last) begin
          copy.desc   = release_notice(handle);
          copy.bypass = 1'b0;
        end
      end
      if (drop && !effective_last) begin
        dropped_reads = int'(copy.slots);
      end else begin
        result.copies.push_back(copy);
        dropped_reads = 0;
      end

      if (effective_last)
        break;
      pointer = list_word[36:26];
    end
    return result;
  endfunction

  // ==========================================================================
  // Error registers
  // ==========================================================================

  bit [15:0] slice_parity_errors [SLICES];
  bit [31:0] slice_first_error   [SLICES];
  bit [15:0] walker_parity_errors;
  bit [15:0] walker_limit_errors;
  bit [31:0] walker_first_error;
  bit        walker_unprotected_drop;
  int        error_events [SOURCES];
  longint    dropped_copies;

  // A reset clears STATUS too, a register write only the error registers
  function automatic void clear_registers(bit with_status = 1'b1);
    for (int s = 0; s < SLICES; s++) begin
      slice_parity_errors[s] = '0;
      slice_first_error[s]   = '0;
    end
    walker_parity_errors = '0;
    walker_limit_errors  = '0;
    walker_first_error   = '0;
    if (with_status)
      walker_unprotected_drop = 1'b0;
  endfunction

  function automatic bit [15:0] saturating_add(bit [15:0] count, int amount);
    int total;
    total = int'(count) + amount;
    if (total > 16'hFFFF)
      total = 16'hFFFF;
    return total[15:0];
  endfunction

  function automatic void note_slice_error(int slice, bit [31:0] first_error);
    slice_parity_errors[slice] = saturating_add(slice_parity_errors[slice], 1);
    if (!slice_first_error[slice][31])
      slice_first_error[slice] = first_error;
    error_events[slice]++;
  endfunction

  function automatic bit [31:0] walker_error_word(bit [10:0] pointer, bit limit, bit [15:0] sublsp);
    bit [31:0] word;
    word        = '0;
    word[10:0]  = pointer;
    word[11]    = limit;
    word[27:12] = sublsp;
    word[31]    = 1'b1;
    return word;
  endfunction

  // Walk errors in read order, parity of each read before the limit of the walk
  function automatic void note_walk_errors(walk_result result);
    if (result.drops > 0)
      walker_unprotected_drop = 1'b1;
    dropped_copies += result.drops;
    if (result.parity_errors > 0) begin
      walker_parity_errors = saturating_add(walker_parity_errors, result.parity_errors);
      if (!walker_first_error[31])
        walker_first_error = walker_error_word(result.first_parity_node, 1'b0, result.sublsp);
      error_events[WALKER] += result.parity_errors;
    end
    if (result.limit) begin
      walker_limit_errors = saturating_add(walker_limit_errors, 1);
      if (!walker_first_error[31])
        walker_first_error = walker_error_word(result.limit_node, 1'b1, result.sublsp);
      error_events[WALKER]++;
    end
  endfunction

  function automatic void note_node_read(bit [10:0] pointer);
    if (!parity_good(node[pointer])) begin
      walker_parity_errors = saturating_add(walker_parity_errors, 1);
      if (!walker_first_error[31])
        walker_first_error = walker_error_word(pointer, 1'b0, 16'h0);
      error_events[WALKER]++;
    end
  endfunction

endpackage
