// ============================================================================
// ring_port.sv
// Ring framing, forwarding, own frames and top registers
// ============================================================================

module ring_port import ring_pkg::*; (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             scan_en,
  input  logic             ring_in_valid,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [31:0]      ring_out_data,
  output logic             req,
  output logic [2:0]       req_target,
  output logic             req_write,
  output logic [13:0]      req_addr,
  output logic [3:0][31:0] req_data,
  input  logic             ack,
  input  logic [1:0]       rsp_status,
  input  logic [3:0][31:0] rsp_data,
  input  logic             ev_req,
  input  logic [4:0]       ev_mask,
  output logic             ev_ack,
  input  logic             core_busy
);

  localparam int DELAY_STAGES = 2;

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_WAIT,
    REQUEST_RAISED,
    REQUEST_SEND
  } request_state_t;

  request_state_t   state;
  logic             ack_sync;
  logic             ev_req_sync;
  logic             busy_sync;

  logic [1:0]       early_valid;
  logic [31:0]      early_data [2];
  logic             armed;
  logic             word_valid;
  logic             in_valid_q;
  logic             in_first_q;
  logic [31:0]      in_data_q;

  logic [3:0]       header_hop;
  logic [1:0]       header_op;
  logic             header_request;
  logic             header_taken;
  logic [3:0]       forward_hop;
  logic             forward_valid;
  logic [31:0]      forward_data;

  logic             frame_open;
  logic             frame_forward;
  logic             frame_taken;
  logic             frame_discard;
  logic [2:0]       frame_length;
  logic             frame_end;
  logic             outstanding;

  logic             table_access;
  logic [2:0]       expected_length;
  logic [1:0]       last_word;
  logic             frame_good;
  logic             local_answer;
  logic             cross_answer;
  logic [1:0]       local_status;
  logic             top_register;
  logic             top_write;
  logic             top_read;
  logic             overrun;
  logic             framing_error;
  logic [31:0]      status_value;
  logic             copy_response;
  logic [1:0]       response_status;

  logic [DELAY_STAGES-1:0] delay_valid;
  logic [31:0]             delay_data [DELAY_STAGES];

  logic             line_free;
  logic             start_response;
  logic             start_event;
  logic             sending;
  logic [1:0]       send_index;
  logic             response_done;
  logic [31:0]      response_header;
  logic [31:0]      event_word;
  logic             take_event;
  logic             event_pending;
  logic [4:0]       event_mask;

  // Synchronizers
  sync_2ff u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  sync_2ff u_ev_req_sync (
    .clk      (ring_clk),
    .async_in (ev_req),
    .sync_out (ev_req_sync)
  );

  sync_2ff u_busy_sync (
    .clk      (ring_clk),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  // ==========================================================================
  // Receive
  // ==========================================================================

  // Early stages
  // The first two stages of the line have no reset, so that a frame that
  // starts in the first cycle after ring_rst_n rises is still seen once the
  // synchronized reset has ended.
  always_ff @(posedge ring_clk) begin
    early_valid   <= {early_valid[0], ring_in_valid};
    early_data[0] <= ring_in_data;
    early_data[1] <= early_data[0];
  end

  // Idle guard
  // The tail of a frame cut by a ring reset must not look like a header, so
  // words count only after one idle cycle, which may fall inside the reset.
  always_ff @(posedge ring_clk) begin
    if (!early_valid[1])
      armed <= 1'b1;
    else if (!ring_rst_n)
      armed <= 1'b0;
  end

  assign word_valid = early_valid[1] && armed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
    end else begin
      in_valid_q <= word_valid;
      in_first_q <= word_valid && !in_valid_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= early_data[1];
  end

  // Header decode
  assign header_hop     = in_data_q[HDR_HOP +: 4];
  assign header_op      = in_data_q[HDR_OP +: 2];
  assign header_request = (header_op == OP_READ) || (header_op == OP_WRITE);
  assign header_taken   = in_first_q && header_request && (header_hop == 4'd0);

  always_comb begin
    if (header_request)
      forward_hop = header_hop - 4'd1;
    else if (header_hop == 4'd15)
      forward_hop = header_hop;
    else
      forward_hop = header_hop + 4'd1;
  end

  assign forward_valid = in_valid_q && (in_first_q ? !header_taken : frame_forward);
  assign forward_data  = in_first_q ? {forward_hop, in_data_q[27:0]} : in_data_q;

  // Frame tracking
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_open    <= 1'b0;
      frame_forward <= 1'b0;
      frame_taken   <= 1'b0;
      frame_discard <= 1'b0;
      frame_length  <= '0;
    end else begin
      frame_open <= in_valid_q;
      if (in_valid_q && in_first_q) begin
        frame_forward <= !header_taken;
        frame_taken   <= header_taken;
        frame_discard <= outstanding;
        frame_length  <= 3'd1;
      end else if (in_valid_q && (frame_length != 3'd7)) begin
        frame_length <= frame_length + 3'd1;
      end
    end
  end

  assign frame_end   = frame_open && !in_valid_q && frame_taken;
  assign outstanding = (state != REQUEST_IDLE);

  // Request header
  always_ff @(posedge ring_clk) begin
    if (header_taken && !outstanding) begin
      req_target <= in_data_q[HDR_TARGET +: 3];
      req_write  <= (header_op == OP_WRITE);
      req_addr   <= in_data_q[HDR_ADDR +: 14];
    end
  end

  // Frame lengths
  assign table_access = req_addr[13] && (req_target <= TARGET_WALKER);

  always_comb begin
    if (!req_write)
      expected_length = 3'd1;
    else if (!table_access)
      expected_length = 3'd2;
    else if (req_target == TARGET_WALKER)
      expected_length = 3'd3;
    else
      expected_length = 3'd5;
  end

  always_comb begin
    if (!table_access)
      last_word = 2'd0;
    else if (req_target == TARGET_WALKER)
      last_word = 2'd1;
    else
      last_word = 2'd3;
  end

  // Frame checks
  assign frame_good   = frame_end && !frame_discard && (frame_length == expected_length);
  assign cross_answer = frame_good && (req_target <= TARGET_WALKER) && !busy_sync;
  assign local_answer = frame_good && !cross_answer;

  always_comb begin
    if (req_target > TARGET_TOP)
      local_status = STATUS_BAD_TARGET;
    else if (req_target == TARGET_TOP)
      local_status = STATUS_OK;
    else
      local_status = STATUS_BUSY;
  end

  // ==========================================================================
  // Top registers
  // ==========================================================================

  assign top_register = frame_good && (req_target == TARGET_TOP) && (req_addr == 14'd0);
  assign top_write    = top_register && req_write;
  assign top_read     = top_register && !req_write;
  assign status_value = {29'd0, framing_error, overrun, busy_sync};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      overrun       <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      if (frame_end && frame_discard)
        overrun <= 1'b1;
      else if (top_write && req_data[0][1])
        overrun <= 1'b0;
      if (frame_end && !frame_discard && (frame_length != expected_length))
        framing_error <= 1'b1;
      else if (top_write && req_data[0][2])
        framing_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  // A new request waits for ack low, which also covers a request of the
  // previous ring reset that the core side still completes.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= REQUEST_IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        REQUEST_IDLE: begin
          if (cross_answer)
            state <= REQUEST_WAIT;
          else if (local_answer)
            state <= REQUEST_SEND;
        end
        REQUEST_WAIT: begin
          if (!ack_sync) begin
            req   <= 1'b1;
            state <= REQUEST_RAISED;
          end
        end
        REQUEST_RAISED: begin
          if (ack_sync) begin
            req   <= 1'b0;
            state <= REQUEST_SEND;
          end
        end
        REQUEST_SEND: begin
          if (response_done)
            state <= REQUEST_IDLE;
        end
        default: state <= REQUEST_IDLE;
      endcase
    end
  end

  assign copy_response = (state == REQUEST_RAISED) && ack_sync;

  always_ff @(posedge ring_clk) begin
    if (local_answer)
      response_status <= local_status;
    else if (copy_response)
      response_status <= rsp_status;
  end

  // Request and response words
  // One set of registers holds the request data until the core side has
  // taken it and then the response data until it is sent.
  for (genvar word = 0; word < 4; word++) begin : data_word
    logic        word_clk;
    logic        word_capture;
    logic        word_load;
    logic [31:0] local_word;
    logic [31:0] stored;

    assign word_capture = in_valid_q && !in_first_q && frame_taken && !frame_discard
                          && (frame_length == 3'(word + 1));
    assign word_load    = word_capture || copy_response || local_answer;
    assign local_word   = (word == 0 && top_read) ? status_value : 32'd0;

    clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (word_capture)
        stored <= in_data_q;
      else if (copy_response)
        stored <= rsp_data[word];
      else
        stored <= local_word;
    end

    assign req_data[word] = stored;
  end

  // ==========================================================================
  // Event handshake
  // ==========================================================================

  // The acknowledge is kept through a ring reset while the request is high,
  // so the core side always sees a whole handshake.
  assign take_event = ring_rst_n && ev_req_sync && !ev_ack && !event_pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      event_pending <= 1'b0;
      if (!ev_req_sync)
        ev_ack <= 1'b0;
    end else begin
      if (take_event)
        ev_ack <= 1'b1;
      else if (!ev_req_sync)
        ev_ack <= 1'b0;
      if (take_event)
        event_pending <= 1'b1;
      else if (start_event)
        event_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_event)
      event_mask <= ev_mask;
  end

  // ==========================================================================
  // Forwarding delay line and output
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], forward_valid};
  end

  always_ff @(posedge ring_clk) begin
    delay_data[0] <= forward_data;
    for (int stage = 1; stage < DELAY_STAGES; stage++) begin
      delay_data[stage] <= delay_data[stage-1];
    end
  end

  // Own frames start only behind seven idle words, so a forwarded frame can
  // never reach the output before the last own word has left.
  assign line_free      = !ring_in_valid && (early_valid == 2'b00) && !in_valid_q
                          && (delay_valid == '0) && !ring_out_valid;
  assign start_response = line_free && !sending && (state == REQUEST_SEND);
  assign start_event    = line_free && !sending && (state != REQUEST_SEND) && event_pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sending    <= 1'b0;
      send_index <= '0;
    end else if (start_response) begin
      sending    <= !req_write;
      send_index <= '0;
    end else if (sending) begin
      send_index <= send_index + 2'd1;
      if (send_index == last_word)
        sending <= 1'b0;
    end
  end

  assign response_done = (start_response && req_write)
                         || (sending && (send_index == last_word));

  // Own frame words
  always_comb begin
    response_header                    = '0;
    response_header[HDR_ADDR +: 14]    = req_addr;
    response_header[HDR_STATUS +: 2]   = response_status;
    response_header[HDR_TARGET +: 3]   = req_target;
    response_header[HDR_OP +: 2]       = OP_RESPONSE;
    event_word                         = '0;
    event_word[4:0]                    = event_mask;
    event_word[HDR_OP +: 2]            = OP_EVENT;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= start_response || start_event || sending || delay_valid[DELAY_STAGES-1];
  end

  always_ff @(posedge ring_clk) begin
    if (start_response)
      ring_out_data <= response_header;
    else if (start_event)
      ring_out_data <= event_word;
    else if (sending)
      ring_out_data <= req_data[send_index];
    else if (delay_valid[DELAY_STAGES-1])
      ring_out_data <= delay_data[DELAY_STAGES-1];
    else
      ring_out_data <= 32'd0;
  end

endmodule
