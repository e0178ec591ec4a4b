// ============================================================================
// cfg_master.sv
// Configuration bus beats of one ring request
// ============================================================================

module cfg_master import ring_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [2:0]            target,
  input  logic                  write,
  input  logic [13:0]           addr,
  input  logic [3:0][31:0]      data,
  output logic [PARTITIONS-1:0] cfg_req_valid,
  output logic                  cfg_req_write,
  output logic [13:0]           cfg_req_addr,
  output logic [31:0]           cfg_req_data,
  input  logic                  cfg_rsp_valid,
  output logic                  beat_valid,
  output logic [1:0]            beat_index,
  output logic                  beat_last
);

  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_ISSUE,
    MASTER_WAIT
  } master_state_t;

  master_state_t state;
  logic [1:0]    beat;
  logic [1:0]    final_beat;
  logic [13:0]   beat_addr;

  // Beats of the request
  always_comb begin
    if (!addr[13])
      final_beat = 2'd0;
    else if (target == TARGET_WALKER)
      final_beat = 2'd1;
    else
      final_beat = 2'd3;
  end

  // Beat number into the address
  always_comb begin
    beat_addr = addr;
    if (addr[13] && target == TARGET_WALKER)
      beat_addr[11] = beat[0];
    else if (addr[13])
      beat_addr[12:11] = beat;
  end

  // Beat responses
  assign beat_valid = (state == MASTER_WAIT) && cfg_rsp_valid;
  assign beat_index = beat;
  assign beat_last  = beat_valid && (beat == final_beat);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= MASTER_IDLE;
      beat          <= '0;
      cfg_req_valid <= '0;
    end else begin
      cfg_req_valid <= '0;
      case (state)
        MASTER_IDLE: begin
          beat <= '0;
          if (start)
            state <= MASTER_ISSUE;
        end
        MASTER_ISSUE: begin
          cfg_req_valid[target] <= 1'b1;
          state                 <= MASTER_WAIT;
        end
        MASTER_WAIT: begin
          if (beat_last)
            state <= MASTER_IDLE;
          else if (beat_valid) begin
            beat  <= beat + 2'd1;
            state <= MASTER_ISSUE;
          end
        end
        default: state <= MASTER_IDLE;
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (state == MASTER_ISSUE) begin
      cfg_req_write <= write;
      cfg_req_addr  <= beat_addr;
      cfg_req_data  <= write ? data[beat] : 32'd0;
    end
  end

endmodule
