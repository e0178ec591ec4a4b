// ============================================================================
// slice_cfg.sv
// Configuration port, table clear and error registers
// ============================================================================

module slice_cfg (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              cfg_req_valid,
  input  logic              cfg_req_write,
  input  logic [13:0]       cfg_req_addr,
  input  logic [31:0]       cfg_req_data,
  output logic              cfg_rsp_valid,
  output logic [31:0]       cfg_rsp_data,
  output logic              cfg_busy,
  output logic              err_event,

  output logic              clear_active,
  output logic              clear_continues,
  output logic [7:0]        clear_row,
  output logic              table_access,
  output logic              table_write,
  output logic [1:0]        table_bank,
  output logic [7:0]        table_row,
  output logic [127:0]      table_wdata,

  input  logic              lookup_check,
  input  logic [3:0][7:0]   sample_row,
  input  logic [3:0][127:0] bank_rdata,
  input  logic [7:0]        parity_bad
);

  // ------------------------------------------------------------------------
  // Table clear
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_row    <= '0;
    end else if (clear_active) begin
      clear_active <= (clear_row != 8'hFF);
      clear_row    <= clear_row + 1'b1;
    end
  end

  assign clear_continues = clear_active & (clear_row != 8'hFF);

  // Busy from the first edge that samples rst_n low (the reset register)
  // to the end of the clear, whose flag the reset sets one edge later
  assign cfg_busy        = clear_active | reset;

  // ------------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------------

  logic        capture;
  logic        request_clk;
  logic        request_valid;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_data;

  // A request while busy is dropped: the master sends none then, so none is
  // taken in reset or in the clear, and the clear relies on request_data
  // staying zero from reset to its end.
  assign capture = cfg_req_valid & ~cfg_busy;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (capture | reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_req_write;
    request_addr  <= cfg_req_addr;
    request_data  <= reset ? '0 : cfg_req_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= capture;
    end
  end

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic       register_space;
  logic       table_space;
  logic [1:0] beat;
  logic       read_request;
  logic       write_request;
  logic       clear_errors;
  logic       clear_first;

  assign register_space = ~request_addr[13] & (request_addr[12:4] == '0);
  assign table_space    =  request_addr[13] & ~request_addr[10];
  assign beat           = request_addr[12:11];
  assign table_bank     = request_addr[9:8];
  assign table_row      = request_addr[7:0];
  assign table_write    = request_write;

  assign read_request   = request_valid & ~request_write;
  assign write_request  = request_valid &  request_write;

  assign table_access   = request_valid & table_space & (request_write ? (beat == 2'd3) : (beat == 2'd0));

  assign clear_errors   = write_request & register_space & (request_addr[3:0] == 4'd0);
  assign clear_first    = write_request & register_space & (request_addr[3:0] == 4'd1);

  // ------------------------------------------------------------------------
  // Table read return
  // ------------------------------------------------------------------------

  logic         read_addressed;
  logic         read_sampled;
  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_addressed <= 1'b0;
      read_sampled   <= 1'b0;
    end else begin
      read_addressed <= table_access & ~request_write;
      read_sampled   <= read_addressed;
    end
  end

  assign read_word = bank_rdata[table_bank];

  // ------------------------------------------------------------------------
  // Staging register
  // ------------------------------------------------------------------------

  logic [3:0][31:0] staging;
  logic [3:0]       staging_load;
  logic [3:0]       staging_clk;

  for (genvar slot = 0; slot < 4; slot++) begin : g_staging
    if (slot < 3) begin : g_write_slot
      assign staging_load[slot] = reset | read_sampled | (write_request & table_space & (beat == 2'(slot)));
    end else begin : g_read_slot
      assign staging_load[slot] = reset | read_sampled;
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (staging_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[slot])
    );

    logic [31:0] word;

    always_ff @(posedge staging_clk[slot]) begin
      if (reset) begin
        word <= '0;
      end else if (read_sampled) begin
        word <= read_word[32*slot +: 32];
      end else begin
        word <= request_data;
      end
    end

    assign staging[slot] = word;
  end

  assign table_wdata = {request_data, staging[2], staging[1], staging[0]};

  // ------------------------------------------------------------------------
  // Parity check
  // ------------------------------------------------------------------------

  logic [7:0] check_mask;
  logic [7:0] failing;
  logic       parity_error;
  logic [2:0] first_index;

  // Every context of a lookup, both contexts of the bank of a table read
  assign check_mask   = {8{lookup_check}} | ({8{read_sampled}} & (8'b11 << {table_bank, 1'b0}));
  assign failing      = parity_bad & check_mask;
  assign parity_error = |failing;

  always_comb begin
    first_index = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (failing[c]) begin
        first_index = 3'(c);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Error registers
  // ------------------------------------------------------------------------

  logic [15:0] parity_errors;
  logic [15:0] error_base;
  logic [12:0] first_error;
  logic        record_first;

  // A clear in the cycle of a new error keeps that error
  assign error_base   = clear_errors ? '0 : parity_errors;
  assign record_first = parity_error & (~first_error[12] | clear_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_errors <= '0;
    end else if (parity_error & (error_base != 16'hFFFF)) begin
      parity_errors <= error_base + 1'b1;
    end else begin
      parity_errors <= error_base;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_error <= '0;
    end else if (record_first) begin
      first_error <= {1'b1, read_sampled, first_index[0], first_index[2:1], sample_row[first_index[2:1]]};
    end else if (clear_first) begin
      first_error <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_event <= 1'b0;
    end else begin
      err_event <= parity_error;
    end
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  logic        respond;
  logic [31:0] response;

  // A table read of beat 0 answers when its word returns, all else at once
  assign respond = (request_valid & ~(table_access & ~request_write)) | read_sampled;

  always_comb begin
    response = '0;
    if (read_sampled) begin
      response = read_word[31:0];
    end else if (read_request & register_space & (request_addr[3:0] == 4'd0)) begin
      response = {16'd0, parity_errors};
    end else if (read_request & register_space & (request_addr[3:0] == 4'd1)) begin
      response = {first_error[12], 19'd0, first_error[11:0]};
    end else if (read_request & table_space & (beat != 2'd0)) begin
      response = staging[beat];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_data  <= '0;
    end else begin
      cfg_rsp_valid <= respond;
      cfg_rsp_data  <= response;
    end
  end

endmodule
