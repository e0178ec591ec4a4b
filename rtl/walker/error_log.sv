// ============================================================================
// error_log.sv
// Error counters and first-error capture
// ============================================================================

module error_log
  import p2mp_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // Errors
  input  logic                node_parity_error,
  input  logic                limit_error,
  input  logic [PTR_W-1:0]    node_pointer,
  input  logic [SUBLSP_W-1:0] node_sublsp,
  input  logic                table_parity_error,
  input  logic [PTR_W-1:0]    table_pointer,

  // Register writes
  input  logic                clear_parity,
  input  logic                clear_limit,
  input  logic                clear_first,

  // Register values
  output logic [15:0]         parity_errors,
  output logic [15:0]         limit_errors,
  output logic [31:0]         first_error,
  output logic                err_event
);

  logic [1:0]  parity_increment;
  logic [16:0] parity_sum;
  logic [16:0] limit_sum;
  logic [15:0] parity_step;
  logic [15:0] limit_step;
  logic        first_empty;

  // Counters, saturating at 0xFFFF. A write clears the count, and an error
  // in the same cycle is counted after the clear.
  assign parity_increment = {1'b0, node_parity_error} + {1'b0, table_parity_error};
  assign parity_sum       = {1'b0, parity_errors} + {15'h0000, parity_increment};
  assign limit_sum        = {1'b0, limit_errors} + {16'h0000, limit_error};
  assign parity_step      = parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
  assign limit_step       = limit_sum[16] ? 16'hFFFF : limit_sum[15:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_errors <= 16'h0000;
      limit_errors  <= 16'h0000;
    end else begin
      parity_errors <= clear_parity ? {14'h0000, parity_increment} : parity_step;
      limit_errors  <= clear_limit ? {15'h0000, limit_error} : limit_step;
    end
  end

  // First error, node errors ahead of a table read in the same cycle
  assign first_empty = clear_first | !first_error[31];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_error <= 32'h0000_0000;
    end else if (first_empty && node_parity_error) begin
      first_error <= {1'b1, 3'b000, node_sublsp, 1'b0, node_pointer};
    end else if (first_empty && limit_error) begin
      first_error <= {1'b1, 3'b000, node_sublsp, 1'b1, node_pointer};
    end else if (first_empty && table_parity_error) begin
      first_error <= {1'b1, 3'b000, 16'h0000, 1'b0, table_pointer};
    end else if (clear_first) begin
      first_error <= 32'h0000_0000;
    end
  end

  // Error event
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_event <= 1'b0;
    end else begin
      err_event <= node_parity_error | limit_error | table_parity_error;
    end
  end

endmodule
