// ============================================================================
// repl_walker.sv
// Replication walker partition
// ============================================================================

module repl_walker
  import p2mp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tree_valid,
  output logic        tree_credit,
  input  logic [59:0] tree_data,
  output logic        copy_valid,
  input  logic        copy_credit,
  output logic [79:0] copy_desc,
  input  logic [63:0] fail_map,
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [13:0] cfg_req_addr,
  input  logic [31:0] cfg_req_data,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_busy,
  output logic        err_event,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n | test_mode;
  end

  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Tree queue
  // --------------------------------------------------------------------------

  logic                head_valid;
  logic                head_hit;
  logic [PTR_W-1:0]    head_root;
  logic [SUBLSP_W-1:0] head_sublsp;
  logic [HANDLE_W-1:0] head_handle;
  logic                pop;

  tree_queue u_tree_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (tree_valid),
    .push_data   (tree_data),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_hit    (head_hit),
    .head_root   (head_root),
    .head_sublsp (head_sublsp),
    .head_handle (head_handle),
    .credit      (tree_credit)
  );

  // --------------------------------------------------------------------------
  // Node banks
  // --------------------------------------------------------------------------

  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_addr;
  logic [63:0]      bank_wdata;
  logic [7:0][63:0] bank_rdata;

  node_banks u_node_banks (
    .clk         (clk),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata)
  );

  // --------------------------------------------------------------------------
  // Walk loop
  // --------------------------------------------------------------------------

  logic [7:0]          access_enable;
  logic                access_write;
  logic [7:0]          access_row;
  logic                clearing;
  logic [7:0]          clear_row;

  logic                list_consume;
  logic                bypass_consume;
  logic                miss_consume;
  logic [63:0]         node_word;
  logic                node_failed;
  logic                node_take_bypass;
  logic                node_last;
  logic                at_limit;
  logic [PTR_W-1:0]    node_pointer;
  logic [HANDLE_W-1:0] walk_handle;
  logic [SUBLSP_W-1:0] walk_sublsp;
  logic [LABEL_W-1:0]  kept_label;
  logic                kept_last;

  walk_loop u_walk_loop (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .bank_rdata       (bank_rdata),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_addr        (bank_addr),
    .access_enable    (access_enable),
    .access_write     (access_write),
    .access_row       (access_row),
    .clearing         (clearing),
    .clear_row        (clear_row),
    .head_valid       (head_valid),
    .head_hit         (head_hit),
    .head_root        (head_root),
    .head_sublsp      (head_sublsp),
    .head_handle      (head_handle),
    .pop              (pop),
    .fail_map         (fail_map),
    .copy_credit      (copy_credit),
    .list_consume     (list_consume),
    .bypass_consume   (bypass_consume),
    .miss_consume     (miss_consume),
    .node_word        (node_word),
    .node_failed      (node_failed),
    .node_take_bypass (node_take_bypass),
    .node_last        (node_last),
    .at_limit         (at_limit),
    .node_pointer     (node_pointer),
    .walk_handle      (walk_handle),
    .walk_sublsp      (walk_sublsp),
    .kept_label       (kept_label),
    .kept_last        (kept_last)
  );

  // --------------------------------------------------------------------------
  // Copy build
  // --------------------------------------------------------------------------

  logic                node_parity_error;
  logic                limit_error;
  logic [PTR_W-1:0]    error_pointer;
  logic [SUBLSP_W-1:0] error_sublsp;

  copy_build u_copy_build (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .list_consume     (list_consume),
    .bypass_consume   (bypass_consume),
    .miss_consume     (miss_consume),
    .node_word        (node_word),
    .node_failed      (node_failed),
    .node_take_bypass (node_take_bypass),
    .node_last        (node_last),
    .at_limit         (at_limit),
    .node_pointer     (node_pointer),
    .walk_handle      (walk_handle),
    .walk_sublsp      (walk_sublsp),
    .kept_label       (kept_label),
    .kept_last        (kept_last),
    .copy_valid       (copy_valid),
    .copy_desc        (copy_desc),
    .parity_error     (node_parity_error),
    .limit_error      (limit_error),
    .error_pointer    (error_pointer),
    .error_sublsp     (error_sublsp)
  );

  // --------------------------------------------------------------------------
  // Configuration port and registers
  // --------------------------------------------------------------------------

  logic [15:0]      parity_errors;
  logic [15:0]      limit_errors;
  logic [31:0]      first_error;
  logic             clear_parity;
  logic             clear_limit;
  logic             clear_first;
  logic             table_parity_error;
  logic [PTR_W-1:0] table_pointer;

  walker_cfg u_walker_cfg (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_data       (cfg_req_data),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_busy           (cfg_busy),
    .access_enable      (access_enable),
    .access_write       (access_write),
    .access_row         (access_row),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata),
    .clearing           (clearing),
    .clear_row          (clear_row),
    .parity_errors      (parity_errors),
    .limit_errors       (limit_errors),
    .first_error        (first_error),
    .clear_parity       (clear_parity),
    .clear_limit        (clear_limit),
    .clear_first        (clear_first),
    .table_parity_error (table_parity_error),
    .table_pointer      (table_pointer)
  );

  error_log u_error_log (
    .clk                (clk),
    .reset_n            (reset_n),
    .node_parity_error  (node_parity_error),
    .limit_error        (limit_error),
    .node_pointer       (error_pointer),
    .node_sublsp        (error_sublsp),
    .table_parity_error (table_parity_error),
    .table_pointer      (table_pointer),
    .clear_parity       (clear_parity),
    .clear_limit        (clear_limit),
    .clear_first        (clear_first),
    .parity_errors      (parity_errors),
    .limit_errors       (limit_errors),
    .first_error        (first_error),
    .err_event          (err_event)
  );

endmodule
