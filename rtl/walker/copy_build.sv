// ============================================================================
// copy_build.sv
// Copy descriptor, parity check and walk errors
// ============================================================================

module copy_build
  import p2mp_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Consumed node
  input  logic                list_consume,
  input  logic                bypass_consume,
  input  logic                miss_consume,
  input  logic [63:0]         node_word,
  // Carried for a later revision that drops unprotected copies, unused here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                node_failed,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                node_take_bypass,
  input  logic                node_last,
  input  logic                at_limit,
  input  logic [PTR_W-1:0]    node_pointer,
  input  logic [HANDLE_W-1:0] walk_handle,
  input  logic [SUBLSP_W-1:0] walk_sublsp,
  input  logic [LABEL_W-1:0]  kept_label,
  input  logic                kept_last,

  // Output register
  output logic                copy_valid,
  output logic [COPY_W-1:0]   copy_desc,

  // Errors of the walk
  output logic                parity_error,
  output logic                limit_error,
  output logic [PTR_W-1:0]    error_pointer,
  output logic [SUBLSP_W-1:0] error_sublsp
);

  logic                consume;
  logic                node_read;
  logic                produce;
  logic                copy_last;
  logic [LINK_W-1:0]   node_link;
  logic [LABEL_W-1:0]  node_label;
  logic [COPY_W-1:0]   descriptor;

  assign consume   = list_consume | bypass_consume | miss_consume;
  assign node_read = list_consume | bypass_consume;
  assign produce   = miss_consume | bypass_consume | (list_consume & !node_take_bypass);

  assign copy_last = bypass_consume ? kept_last : node_last;

  assign node_link  = node_word[NODE_LINK +: LINK_W];
  assign node_label = node_word[NODE_LABEL +: LABEL_W];

  // Descriptor fields
  always_comb begin
    descriptor                              = '0;
    descriptor[COPY_HANDLE +: HANDLE_W]     = walk_handle;
    if (miss_consume) begin
      descriptor[COPY_LAST]                 = 1'b1;
    end else if (bypass_consume) begin
      descriptor[COPY_LINK +: LINK_W]       = node_link;
      descriptor[COPY_LABEL +: LABEL_W]     = kept_label;
      descriptor[COPY_TUNNEL +: LABEL_W]    = node_label;
      descriptor[COPY_LAST]                 = copy_last;
      descriptor[COPY_COPY]                 = 1'b1;
    end else begin
      descriptor[COPY_LINK +: LINK_W]       = node_link;
      descriptor[COPY_LABEL +: LABEL_W]     = node_label;
      descriptor[COPY_LAST]                 = copy_last;
      descriptor[COPY_COPY]                 = 1'b1;
    end
  end

  // Output register
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (consume),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_desc <= descriptor;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= produce;
    end
  end

  // Parity and walk-length errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_error <= 1'b0;
      limit_error  <= 1'b0;
    end else begin
      parity_error <= node_read & (^node_word);
      limit_error  <= list_consume & at_limit & !node_word[NODE_LAST];
    end
  end

  logic error_clk;

  clock_gate u_error_gate (
    .clk       (clk),
    .enable    (node_read),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_pointer <= node_pointer;
    error_sublsp  <= walk_sublsp;
  end

endmodule
