// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of one netlist
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  // Chain counts and expected lengths of the level
  `include "scan_chains.svh"

  localparam int PERIOD = 10000;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTHS[chain] > longest)
        longest = LENGTHS[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST   = longest_chain();
  localparam int CYCLES    = 2 * LONGEST + 64;
  localparam int MIN_MATCH = 32;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Netlist under test
  `include "scan_dut.svh"

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // Measured length
  // A pattern bit driven before edge t leaves the chain before edge t + d,
  // inverted once per stage, so d is the smallest delay that explains every
  // bit seen. The chain starts unknown, so no shorter delay can match.
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= CYCLES - MIN_MATCH; delay++) begin
      logic match = 1'b1;
      for (int cycle = 0; cycle + delay < CYCLES; cycle++) begin
        if (seen[cycle + delay][chain] !== (sent[cycle][chain] ^ delay[0])) begin
          match = 1'b0;
          break;
        end
      end
      if (match)
        return delay;
    end
    return -1;
  endfunction

  function automatic int first_mismatch(int chain, int length);
    for (int cycle = 0; cycle + length < CYCLES; cycle++) begin
      if (seen[cycle + length][chain] !== (sent[cycle][chain] ^ length[0]))
        return cycle + length;
    end
    return -1;
  endfunction

  // Shift
  initial begin
    int passed;
    int failed;
    int measured;
    int mismatch;

    void'($urandom(SEED));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'($urandom());
      scan_in     = sent[cycle];
    end

    // Report
    passed = 0;
    failed = 0;
    $display("scan shift %s: %0d chains, %0d cycles", LEVEL, CHAINS, CYCLES);
    $display("  chain  expected  measured  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = measured_length(chain);
      if (measured == LENGTHS[chain]) begin
        passed++;
        $display("  %5d  %8d  %8d  pass", chain, LENGTHS[chain], measured);
      end else begin
        failed++;
        mismatch = first_mismatch(chain, LENGTHS[chain]);
        if (mismatch < 0)
          $display("  %5d  %8d  %8d  FAIL", chain, LENGTHS[chain], measured);
        else
          $display("  %5d  %8d  %8d  FAIL, first wrong bit at cycle %0d: %b, expected %b", chain,
                   LENGTHS[chain], measured, mismatch, seen[mismatch][chain],
                   sent[mismatch - LENGTHS[chain]][chain] ^ LENGTHS[chain][0]);
      end
    end
    $display("scan shift %s: %0d passed, %0d failed", LEVEL, passed, failed);
    if (failed != 0)
      $error("scan shift %s: %0d chains failed", LEVEL, failed);
    $finish;
  end

endmodule
