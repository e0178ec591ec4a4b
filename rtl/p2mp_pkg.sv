// ============================================================================
// p2mp_pkg.sv
// Word formats of the replication engine
// ============================================================================

package p2mp_pkg;

  // Ingress descriptor
  localparam int DESC_W        = 64;
  localparam int LABEL_W       = 20;
  localparam int IFACE_W       = 12;
  localparam int HANDLE_W      = 32;

  // Context, half of a 128-bit bucket
  localparam int CTX_VALID     = 0;
  localparam int CTX_LABEL     = 1;
  localparam int CTX_IFACE     = 21;
  localparam int CTX_SUBLSP    = 33;
  localparam int CTX_ROOT      = 49;
  localparam int CTX_PARITY    = 63;

  // Node word
  localparam int NODE_LINK     = 0;
  localparam int NODE_LABEL    = 6;
  localparam int NODE_SIBLING  = 26;
  localparam int NODE_BYPASS   = 37;
  localparam int NODE_LAST     = 48;
  localparam int NODE_HAS_BYP  = 49;
  localparam int NODE_PARITY   = 63;

  // Slice result and tree request
  localparam int RES_W         = 60;
  localparam int RES_HANDLE    = 0;
  localparam int RES_SUBLSP    = 32;
  localparam int RES_ROOT      = 48;
  localparam int RES_HIT       = 59;

  // Copy descriptor
  localparam int COPY_W        = 80;
  localparam int COPY_HANDLE   = 0;
  localparam int COPY_LINK     = 32;
  localparam int COPY_LABEL    = 38;
  localparam int COPY_TUNNEL   = 58;
  localparam int COPY_LAST     = 78;
  localparam int COPY_COPY     = 79;

  // Sizes
  localparam int SUBLSP_W      = 16;
  localparam int PTR_W         = 11;
  localparam int LINK_W        = 6;
  localparam int NODES         = 2048;
  localparam int WALK_LIMIT    = 2048;
  localparam int CLEAR_ROWS    = 256;

  // Boundary buffers and credits
  localparam int MERGE_DEPTH   = 6;
  localparam int TREE_DEPTH    = 8;
  localparam int EGRESS_DEPTH  = 6;

  // Configuration bus
  localparam int CFG_ADDR_W    = 14;
  localparam int CFG_DATA_W    = 32;

endpackage
