// ============================================================================
// ring_host.sv
// Ring host, frame checker and forwarding checker
// ============================================================================

module ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic [31:0] out_data
);

  import p2mp_tb_pkg::*;

  localparam int OP_READ     = 0;
  localparam int OP_WRITE    = 1;
  localparam int OP_RESPONSE = 2;
  localparam int OP_EVENT    = 3;

  // ==========================================================================
  // State
  // ==========================================================================

  longint     expect_cycle[$];
  bit [31:0]  expect_word[$];

  bit [31:0]  own_words[$];
  int         run_kind;
  bit [31:0]  response_words[$];
  int         response_count;
  longint     response_cycle;
  longint     own_start;
  longint     response_start;
  bit         outstanding;
  bit         response_ignored;
  int         events_seen [5];
  int         event_frames;
  int         reset_cycles;
  longint     last_driven;
  longint     forwarded_words;

  initial begin
    in_valid         = 1'b0;
    in_data          = '0;
    run_kind         = 0;
    response_count   = 0;
    response_cycle   = 0;
    own_start        = 0;
    response_start   = 0;
    outstanding      = 1'b0;
    response_ignored = 1'b0;
    event_frames     = 0;
    reset_cycles     = 0;
    last_driven      = -2;
    forwarded_words  = 0;
    foreach (events_seen[i])
      events_seen[i] = 0;
  end

  // ==========================================================================
  // Header words
  // ==========================================================================

  function automatic bit [31:0] header(int hop, int op, int target, bit [13:0] address);
    bit [31:0] word;
    word        = '0;
    word[13:0]  = address;
    word[25:23] = target[2:0];
    word[27:26] = op[1:0];
    word[31:28] = hop[3:0];
    return word;
  endfunction

  function automatic bit [31:0] forwarded_header(bit [31:0] word);
    int hop;
    hop = word[31:28];
    if (word[27:26] == OP_RESPONSE || word[27:26] == OP_EVENT)
      hop = hop == 15 ? 15 : hop + 1;
    else
      hop = hop - 1;
    word[31:28] = hop[3:0];
    return word;
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  task automatic end_own_frame();
    bit [31:0] head;
    head = own_words[0];
    if (head[27:26] == OP_EVENT) begin
      check(own_words.size() == 1, $sformatf("event frame of %0d words", own_words.size()));
      check(head[31:28] == 0, "event frame hop count not 0");
      check(head[4:0] != 0, "event frame with an empty source mask");
      for (int p = 0; p < 5; p++)
        if (head[p])
          events_seen[p]++;
      event_frames++;
    end else if (head[27:26] == OP_RESPONSE) begin
      if (response_ignored) begin
        response_ignored = 1'b0;
      end else if (!outstanding) begin
        fail($sformatf("response %08h with no request outstanding", head));
      end else if (response_count != 0) begin
        fail("second response to one request");
      end else begin
        response_words = own_words;
        response_count = 1;
        response_cycle = ring_cycle;
        response_start = own_start;
      end
    end else begin
      fail($sformatf("own frame with operation %0d, header %08h", head[27:26], head));
    end
    own_words.delete();
  endtask

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      reset_cycles++;
      expect_cycle.delete();
      expect_word.delete();
      own_words.delete();
      run_kind    = 0;
      outstanding = 1'b0;
      if (reset_cycles > 2 && monitors_on && out_valid !== 1'b0)
        fail("ring output valid during ring reset");
    end else begin
      reset_cycles = 0;
      if (monitors_on) begin
        if ($isunknown(out_valid) || (out_valid && $isunknown(out_data)))
          fail("ring output unknown");
        while (expect_cycle.size() != 0 && expect_cycle[0] < ring_cycle) begin
          fail($sformatf("forwarded word %08h missed", expect_word[0]));
          void'(expect_cycle.pop_front());
          void'(expect_word.pop_front());
        end
        if (expect_cycle.size() != 0 && expect_cycle[0] == ring_cycle) begin
          if (out_valid !== 1'b1 || out_data !== expect_word[0])
            fail($sformatf("forwarded word: expected %08h, ring output %0d/%08h",
                           expect_word[0], out_valid, out_data));
          if (run_kind == 2) begin
            fail("forwarded word directly after an own frame");
            end_own_frame();
          end
          void'(expect_cycle.pop_front());
          void'(expect_word.pop_front());
          forwarded_words++;
          run_kind = 1;
        end else if (out_valid === 1'b1) begin
          if (run_kind == 1)
            fail($sformatf("own word %08h directly after a forwarded frame", out_data));
          if (run_kind != 2)
            own_start = ring_cycle;
          own_words.push_back(out_data);
          run_kind = 2;
        end else begin
          if (run_kind == 2)
            end_own_frame();
          run_kind = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Frame senders
  // ==========================================================================

  // Kinds of forwarding: 0 as the header says, 1 none (taken or ignored)
  task automatic send_frame(bit [31:0] words[$], int forwarding);
    bit forward;
    @(negedge ring_clk);
    if (last_driven == ring_cycle - 1)
      @(negedge ring_clk);
    forward = forwarding == 0 &&
              !((words[0][27:26] == OP_READ || words[0][27:26] == OP_WRITE) && words[0][31:28] == 0);
    foreach (words[i]) begin
      if (i != 0)
        @(negedge ring_clk);
      in_valid = 1'b1;
      in_data  = words[i];
      if (forward) begin
        expect_cycle.push_back(ring_cycle + 6);
        expect_word.push_back(i == 0 ? forwarded_header(words[0]) : words[i]);
      end
      last_driven = ring_cycle;
    end
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_data  = '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Request frame, answered later through finish_request
  task automatic start_request(int target, int op, bit [13:0] address, bit [31:0] data[$]);
    bit [31:0] words[$];
    words.push_back(header(0, op, target, address));
    foreach (data[i])
      words.push_back(data[i]);
    response_count = 0;
    send_frame(words, 1);
    outstanding = 1'b1;
  endtask

  task automatic finish_request(int target, bit [13:0] address, int data_words,
                                output int status, output bit [31:0] data[$]);
    int waited;
    waited = 0;
    data.delete();
    status = -1;
    while (response_count == 0 && waited < 4000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (response_count == 0) begin
      fail($sformatf("no response to the request for target %0d address %04h", target, address));
      outstanding = 1'b0;
      for (int i = 0; i < data_words; i++)
        data.push_back('0);
      return;
    end
    outstanding    = 1'b0;
    response_count = 0;
    status         = response_words[0][15:14];
    check(response_words[0][31:28] == 0, "response hop count not 0");
    check(response_words[0][25:23] == target[2:0] && response_words[0][13:0] == address &&
          response_words[0][22:16] == 0,
          $sformatf("response header %08h does not repeat target %0d address %04h",
                    response_words[0], target, address));
    check(response_words.size() == data_words + 1,
          $sformatf("response of %0d words to target %0d address %04h, expected %0d",
                    response_words.size(), target, address, data_words + 1));
    for (int i = 0; i < data_words; i++)
      data.push_back(i + 1 < response_words.size() ? response_words[i + 1] : 32'h0);
  endtask

  task automatic request(int target, int op, bit [13:0] address, bit [31:0] data[$], int data_words,
                         output int status, output bit [31:0] result[$]);
    start_request(target, op, address, data);
    finish_request(target, address, data_words, status, result);
  endtask

  // No own frame may appear for the given number of cycles
  task automatic expect_silence(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      if (response_count != 0) begin
        fail("response where none was due");
        response_count = 0;
      end
    end
  endtask

endmodule
