// ============================================================================
// ring_pkg.sv
// Ring frame fields, operations and response codes
// ============================================================================

package ring_pkg;

  // Header fields
  localparam int HDR_ADDR      = 0;
  localparam int HDR_STATUS    = 14;
  localparam int HDR_TARGET    = 23;
  localparam int HDR_OP        = 26;
  localparam int HDR_HOP       = 28;

  // Operations
  localparam logic [1:0] OP_READ      = 2'd0;
  localparam logic [1:0] OP_WRITE     = 2'd1;
  localparam logic [1:0] OP_RESPONSE  = 2'd2;
  localparam logic [1:0] OP_EVENT     = 2'd3;

  // Response status
  localparam logic [1:0] STATUS_OK         = 2'd0;
  localparam logic [1:0] STATUS_BUSY       = 2'd1;
  localparam logic [1:0] STATUS_ABORTED    = 2'd2;
  localparam logic [1:0] STATUS_BAD_TARGET = 2'd3;

  // Targets
  localparam logic [2:0] TARGET_WALKER = 3'd4;
  localparam logic [2:0] TARGET_TOP    = 3'd5;

  // Partitions on the configuration bus
  localparam int PARTITIONS    = 5;

endpackage
