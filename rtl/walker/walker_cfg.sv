// ============================================================================
// walker_cfg.sv
// Configuration port, table access and table clear
// ============================================================================

module walker_cfg
  import p2mp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Configuration bus
  input  logic                  cfg_req_valid,
  input  logic                  cfg_req_write,
  input  logic [CFG_ADDR_W-1:0] cfg_req_addr,
  input  logic [CFG_DATA_W-1:0] cfg_req_data,
  output logic                  cfg_rsp_valid,
  output logic [CFG_DATA_W-1:0] cfg_rsp_data,
  output logic                  cfg_busy,

  // Table access
  output logic [7:0]            access_enable,
  output logic                  access_write,
  output logic [7:0]            access_row,
  output logic [63:0]           bank_wdata,
  input  logic [7:0][63:0]      bank_rdata,
  output logic                  clearing,
  output logic [7:0]            clear_row,

  // Registers
  input  logic [15:0]           parity_errors,
  input  logic [15:0]           limit_errors,
  input  logic [31:0]           first_error,
  output logic                  clear_parity,
  output logic                  clear_limit,
  output logic                  clear_first,
  output logic                  table_parity_error,
  output logic [PTR_W-1:0]      table_pointer
);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic                  request_valid;
  logic                  request_write;
  logic [CFG_ADDR_W-1:0] request_addr;
  logic [CFG_DATA_W-1:0] request_data;
  logic                  request_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (cfg_req_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_req_write;
    request_addr  <= cfg_req_addr;
    request_data  <= cfg_req_data;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       register_space;
  logic       table_space;
  logic       table_beat;
  logic       table_access;
  logic [3:0] register_index;
  logic       register_write;
  logic       staging_write;

  assign register_space = !request_addr[13] & (request_addr[12:4] == 9'd0);
  assign table_space    = request_addr[13] & !request_addr[12];
  assign table_beat     = request_addr[11];
  assign table_access   = table_space & (request_write == table_beat);
  assign register_index = request_addr[3:0];
  assign register_write = request_valid & request_write & register_space;
  assign staging_write  = request_valid & request_write & table_space & !table_beat;

  assign clear_parity = register_write & (register_index == 4'd1);
  assign clear_limit  = register_write & (register_index == 4'd2);
  assign clear_first  = register_write & (register_index == 4'd3);

  // --------------------------------------------------------------------------
  // Table access, one SRAM cycle
  // --------------------------------------------------------------------------

  logic       access_go;
  logic [2:0] access_bank;
  logic       read_return;
  logic       write_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_enable <= 8'h00;
      read_return   <= 1'b0;
      write_done    <= 1'b0;
    end else begin
      access_enable <= (request_valid & table_access) ? (8'h01 << request_addr[2:0]) : 8'h00;
      read_return   <= access_go & !access_write;
      write_done    <= access_go & access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      access_write <= request_write;
      access_row   <= request_addr[PTR_W-1:3];
      access_bank  <= request_addr[2:0];
    end
  end

  assign access_go     = |access_enable;
  assign table_pointer = {access_row, access_bank};

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------

  logic [63:0] returned_word;
  logic [31:0] staging_low;
  logic [31:0] staging_high;
  logic        staging_low_clk;
  logic        staging_high_clk;

  assign returned_word = bank_rdata[access_bank];

  clock_gate u_staging_low_gate (
    .clk       (clk),
    .enable    (staging_write | read_return),
    .scan_en   (scan_en),
    .gated_clk (staging_low_clk)
  );

  always_ff @(posedge staging_low_clk) begin
    staging_low <= read_return ? returned_word[31:0] : request_data;
  end

  clock_gate u_staging_high_gate (
    .clk       (clk),
    .enable    (read_return),
    .scan_en   (scan_en),
    .gated_clk (staging_high_clk)
  );

  always_ff @(posedge staging_high_clk) begin
    staging_high <= returned_word[63:32];
  end

  // The last beat rides on the request register, which holds until the response
  assign bank_wdata = clearing ? 64'd0 : {request_data, staging_low};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_parity_error <= 1'b0;
    end else begin
      table_parity_error <= read_return & (^returned_word);
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic                  immediate_response;
  logic [CFG_DATA_W-1:0] register_value;
  logic [CFG_DATA_W-1:0] immediate_data;

  assign immediate_response = request_valid & !table_access;

  always_comb begin
    case (register_index)
      4'd1:    register_value = {16'h0000, parity_errors};
      4'd2:    register_value = {16'h0000, limit_errors};
      4'd3:    register_value = first_error;
      default: register_value = 32'h0000_0000;
    endcase
  end

  always_comb begin
    if (request_write) begin
      immediate_data = 32'h0000_0000;
    end else if (register_space) begin
      immediate_data = register_value;
    end else if (table_space && table_beat) begin
      immediate_data = staging_high;
    end else begin
      immediate_data = 32'h0000_0000;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_data  <= 32'h0000_0000;
    end else begin
      cfg_rsp_valid <= immediate_response | write_done | read_return;
      if (read_return) begin
        cfg_rsp_data <= returned_word[31:0];
      end else if (immediate_response) begin
        cfg_rsp_data <= immediate_data;
      end else begin
        cfg_rsp_data <= 32'h0000_0000;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table clear after reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing  <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 8'(CLEAR_ROWS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // Busy from the first edge that samples rst_n low (the reset register)
  // to the end of the clear, whose flag the reset sets one edge later
  assign cfg_busy = clearing | !reset_n;

endmodule
