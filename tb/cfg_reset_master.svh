// ============================================================================
// cfg_reset_master.svh
// Configuration master of the cfg_reset runs
// ============================================================================

// Included in the body of slice_tb and walker_tb, which declare clk, the
// cfg_* ports of their partition, CFG_KINDS, CFG_ADDRESS, CFG_WRITE and
// CFG_NAME ahead of it.

// Edge that lowers cfg_busy, counted from the first edge that samples rst_n
// high: cfg_busy is the reset register (1) ORed with the clear flag, which
// that register sets for the 256 rows of the clear.
localparam int BUSY_RELEASE_EDGE = 257;

// Cycles to an answer, and edges of traffic after the clear
localparam int CFG_ANSWER_LIMIT = 8;
localparam int CFG_TAIL         = 24;

bit cfg_pending       = 1'b0;
int cfg_request_edge  = 0;
int cfg_answered_edge = -1;
int cfg_kind          = 0;
int cfg_sent          = 0;
int cfg_answered      = 0;
int cfg_dropped       = 0;

// One falling edge of the master after edge K: the answer to the pending
// request, then a new request for edge K + 1 if SEND is set and cfg_busy is
// 0. When edge K is the first of a reset (FIRST_LOW), a request that it
// sampled is dropped by the reset and must get no answer.
task automatic cfg_step(int k, bit first_low, bit send, string where);
  if (cfg_rsp_valid === 1'b1) begin
    if (cfg_pending && k > cfg_request_edge) begin
      cfg_pending       = 1'b0;
      cfg_answered_edge = cfg_request_edge;
      cfg_answered++;
    end else begin
      fail($sformatf("cfg_rsp_valid after edge %0d without a request (%s)", k, where));
    end
  end else begin
    check(cfg_rsp_valid === 1'b0, $sformatf("cfg_rsp_valid unknown after edge %0d (%s)", k, where));
  end
  check(cfg_rsp_data === 32'h0, $sformatf("cfg_rsp_data %08h after edge %0d, expected 0 (%s)", cfg_rsp_data, k,
                                          where));

  if (cfg_pending && first_low && cfg_request_edge == k) begin
    cfg_pending = 1'b0;
    cfg_dropped++;
  end
  if (cfg_pending && k - cfg_request_edge >= CFG_ANSWER_LIMIT) begin
    fail($sformatf("no cfg_rsp_valid within %0d cycles of the request at edge %0d (%s)", CFG_ANSWER_LIMIT,
                   cfg_request_edge, where));
    cfg_pending = 1'b0;
  end

  // Next request
  cfg_req_valid = 1'b0;
  cfg_req_write = 1'b0;
  cfg_req_addr  = '0;
  cfg_req_data  = '0;
  if (send && !cfg_pending && cfg_busy === 1'b0) begin
    cfg_req_valid    = 1'b1;
    cfg_req_write    = CFG_WRITE[cfg_kind];
    cfg_req_addr     = CFG_ADDRESS[cfg_kind];
    cfg_pending      = 1'b1;
    cfg_request_edge = k + 1;
    cfg_kind         = (cfg_kind + 1) % CFG_KINDS;
    cfg_sent++;
  end
endtask

// Cycles with the master silent and its answers still checked
task automatic cfg_pause(int cycles);
  for (int k = 1; k <= cycles; k++) begin
    @(negedge clk);
    cfg_step(k, 1'b0, 1'b0, "pause between resets");
  end
endtask

// The configuration port through one reset, beside the bench's task that
// lowers rst_n just after edge 0, so that edge 1 is the first to sample it
// low, and raises it just after edge LOW_CYCLES. The master starts with
// request FIRST_KIND after rst_n falls, before edge 1 or, if LATE is set,
// after it. It then sends whenever it sees cfg_busy 0, up to CFG_TAIL edges
// after the clear.
task automatic cfg_port_reset(int low_cycles, bit late, int first_kind, output bit failed);
  int    errors_before;
  int    busy_edge;
  int    last_edge;
  bit    reopened;
  string name;
  string start;

  errors_before     = errors;
  busy_edge         = low_cycles + BUSY_RELEASE_EDGE;
  last_edge         = busy_edge + CFG_TAIL + CFG_ANSWER_LIMIT + 1;
  name              = $sformatf("%0d-cycle reset", low_cycles);
  start             = $sformatf("%s from edge %0d", CFG_NAME[first_kind], late ? 2 : 1);
  cfg_kind          = first_kind;
  cfg_answered_edge = -1;
  reopened          = 1'b0;
  for (int k = 0; k <= last_edge; k++) begin
    @(negedge clk);

    // Closed from edge 1 to the end of the clear, open at its end
    if (k == 0)
      check(cfg_busy === 1'b0, $sformatf("cfg_busy %b before the %s (%s)", cfg_busy, name, start));
    else if (k < busy_edge)
      check(cfg_busy === 1'b1, k <= low_cycles
                               ? $sformatf("cfg_busy %b after edge %0d of a %s, edge 1 being the first to sample rst_n low (%s)",
                                           cfg_busy, k, name, start)
                               : $sformatf("cfg_busy %b at edge %0d after rst_n rose, specified 1 up to edge %0d (%s, %s)",
                                           cfg_busy, k - low_cycles, BUSY_RELEASE_EDGE - 1, name, start));
    else if (k == busy_edge)
      check(cfg_busy === 1'b0, $sformatf("cfg_busy %b at edge %0d after rst_n rose, specified 0 (%s, %s)", cfg_busy,
                                         BUSY_RELEASE_EDGE, name, start));

    cfg_step(k, k == 1, k >= int'(late) && k <= busy_edge + CFG_TAIL, {name, ", ", start});
    if (cfg_answered_edge == busy_edge + 1)
      reopened = 1'b1;
  end
  check(reopened, $sformatf("no answer to a request at edge %0d after rst_n rose, the first after the clear (%s, %s)",
                            BUSY_RELEASE_EDGE + 1, name, start));
  failed = errors != errors_before;
endtask
