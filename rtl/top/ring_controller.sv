// ============================================================================
// ring_controller.sv
// Register ring controller and configuration bus master
// ============================================================================

module ring_controller import ring_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data,
  output logic [PARTITIONS-1:0] cfg_req_valid,
  output logic                  cfg_req_write,
  output logic [13:0]           cfg_req_addr,
  output logic [31:0]           cfg_req_data,
  input  logic                  cfg_rsp_valid,
  input  logic [31:0]           cfg_rsp_data,
  input  logic [PARTITIONS-1:0] cfg_busy,
  input  logic [PARTITIONS-1:0] err_event
);

  logic             ring_sync_rst_n;
  logic             req;
  logic [2:0]       req_target;
  logic             req_write;
  logic [13:0]      req_addr;
  logic [3:0][31:0] req_data;
  logic             ack;
  logic [1:0]       rsp_status;
  logic [3:0][31:0] rsp_data;
  logic             ev_req;
  logic [4:0]       ev_mask;
  logic             ev_ack;
  logic             core_busy;
  logic             command_start;
  logic [2:0]       command_target;
  logic             command_write;
  logic [13:0]      command_addr;
  logic [3:0][31:0] command_data;
  logic             beat_valid;
  logic [1:0]       beat_index;
  logic             beat_last;

  // Ring reset
  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_sync_rst_n)
  );

  // Ring side
  ring_port u_port (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .req_target     (req_target),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack            (ack),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .ev_req         (ev_req),
    .ev_mask        (ev_mask),
    .ev_ack         (ev_ack),
    .core_busy      (core_busy)
  );

  // Core side
  ring_cross u_cross (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req            (req),
    .req_target     (req_target),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack            (ack),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .ev_req         (ev_req),
    .ev_mask        (ev_mask),
    .ev_ack         (ev_ack),
    .core_busy      (core_busy),
    .cfg_busy       (cfg_busy),
    .err_event      (err_event),
    .command_start  (command_start),
    .command_target (command_target),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_data   (command_data),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_last      (beat_last),
    .beat_data      (cfg_rsp_data)
  );

  // Configuration bus
  cfg_master u_master (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (command_start),
    .target        (command_target),
    .write         (command_write),
    .addr          (command_addr),
    .data          (command_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_last     (beat_last)
  );

endmodule
