// ============================================================================
// egress_sink.sv
// Traffic manager stand-in and egress checker
// ============================================================================

module egress_sink (
  input  logic        clk,
  input  logic        valid,
  input  logic [79:0] desc,
  output logic        ready
);

  import p2mp_tb_pkg::*;

  bit        head_waiting;
  bit [79:0] head_desc;
  longint    head_visible;

  initial begin
    ready        = 1'b0;
    head_waiting = 1'b0;
    head_desc    = '0;
    head_visible = 0;
  end

  always @(negedge clk) begin
    // A core reset empties the egress buffer, which the top checks itself.
    // Mode 3 keeps ready at 1 through the reset, so that the bench sees any
    // copy that the port still gives.
    if (!monitors_on || core_in_reset) begin
      ready        = monitors_on && egress_mode == 3;
      head_waiting = 1'b0;
    end else begin

      // Ready pattern for the coming edge
      case (egress_mode)
        0, 3:    ready = 1'b1;
        1:       ready = $urandom_range(99) < egress_ready_percent;
        default: ready = 1'b0;
      endcase

      if ($isunknown(valid) || (valid && $isunknown(desc)))
        fail("egress valid or descriptor unknown");

      // A waiting descriptor stays until taken
      if (head_waiting) begin
        if (valid !== 1'b1 || desc !== head_desc)
          fail($sformatf("egress descriptor %s withdrawn before it was taken", show_copy(head_desc)));
      end
      if (valid === 1'b1 && !head_waiting) begin
        head_desc    = desc;
        head_visible = cycle;
      end
      head_waiting = valid === 1'b1;

      if (valid === 1'b1 && ready) begin
        egress_copy(desc, head_visible, cycle);
        head_waiting = 1'b0;
      end
    end
  end

endmodule
