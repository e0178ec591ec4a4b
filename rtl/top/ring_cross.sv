// ============================================================================
// ring_cross.sv
// Core side of the request and event handshakes
// ============================================================================

module ring_cross import ring_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  req,
  input  logic [2:0]            req_target,
  input  logic                  req_write,
  input  logic [13:0]           req_addr,
  input  logic [3:0][31:0]      req_data,
  output logic                  ack,
  output logic [1:0]            rsp_status,
  output logic [3:0][31:0]      rsp_data,
  output logic                  ev_req,
  output logic [4:0]            ev_mask,
  input  logic                  ev_ack,
  output logic                  core_busy,
  input  logic [PARTITIONS-1:0] cfg_busy,
  input  logic [PARTITIONS-1:0] err_event,
  output logic                  command_start,
  output logic [2:0]            command_target,
  output logic                  command_write,
  output logic [13:0]           command_addr,
  output logic [3:0][31:0]      command_data,
  input  logic                  beat_valid,
  input  logic [1:0]            beat_index,
  input  logic                  beat_last,
  input  logic [31:0]           beat_data
);

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_RUN,
    CROSS_DONE
  } cross_state_t;

  cross_state_t state;
  logic         req_sync;
  logic         ev_ack_sync;
  logic         busy_now;
  logic         take_request;
  logic         withdrawn;
  logic         command_clk;
  logic [4:0]   pending;
  logic         event_load;
  logic         event_clk;

  // Synchronizers
  sync_2ff u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  sync_2ff u_ev_ack_sync (
    .clk      (clk),
    .async_in (ev_ack),
    .sync_out (ev_ack_sync)
  );

  // Core busy toward the ring
  assign busy_now = !rst_n || (cfg_busy != '0);

  always_ff @(posedge clk) begin
    core_busy <= busy_now;
  end

  // Command capture
  // The ring side holds its request registers only while req is high, and a
  // ring reset can drop req while this side still works on them, so the
  // command is copied here when the request is first seen.
  assign take_request  = (state == CROSS_IDLE) && req_sync;
  assign command_start = take_request && !busy_now;

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (take_request),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_target <= req_target;
    command_write  <= req_write;
    command_addr   <= req_addr;
    command_data   <= req_data;
  end

  // Request handshake
  // Acknowledge and response are reset only while the synchronized request
  // is low, so that a core reset never changes a response being sampled.
  always_ff @(posedge clk) begin
    if (!rst_n && !req_sync) begin
      state     <= CROSS_IDLE;
      ack       <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      case (state)
        CROSS_IDLE: begin
          withdrawn <= 1'b0;
          if (req_sync && busy_now) begin
            rsp_status <= STATUS_BUSY;
            ack        <= 1'b1;
            state      <= CROSS_DONE;
          end else if (req_sync) begin
            rsp_status <= STATUS_OK;
            state      <= CROSS_RUN;
          end
        end
        CROSS_RUN: begin
          if (!req_sync)
            withdrawn <= 1'b1;
          if (!rst_n && withdrawn)
            state <= CROSS_IDLE;
          else if (!rst_n) begin
            rsp_status <= STATUS_ABORTED;
            ack        <= 1'b1;
            state      <= CROSS_DONE;
          end else if (beat_last && (withdrawn || !req_sync))
            state <= CROSS_IDLE;
          else if (beat_last) begin
            ack   <= 1'b1;
            state <= CROSS_DONE;
          end
        end
        CROSS_DONE: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= CROSS_IDLE;
          end
        end
        default: state <= CROSS_IDLE;
      endcase
    end
  end

  // Response words
  for (genvar word = 0; word < 4; word++) begin : response_word
    logic        word_clk;
    logic        word_load;
    logic [31:0] stored;

    assign word_load = take_request || (beat_valid && (beat_index == 2'(word)));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= take_request ? 32'd0 : beat_data;
    end

    assign rsp_data[word] = stored;
  end

  // Pending error events
  assign event_load = rst_n && !ev_req && !ev_ack_sync && (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ev_req  <= 1'b0;
    end else begin
      pending <= (event_load ? 5'd0 : pending) | err_event;
      if (event_load)
        ev_req <= 1'b1;
      else if (ev_ack_sync)
        ev_req <= 1'b0;
    end
  end

  // Held event mask
  clock_gate u_event_gate (
    .clk       (clk),
    .enable    (event_load),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    ev_mask <= pending;
  end

endmodule
