// ============================================================================
// ingress_driver.sv
// Descriptor source for one ingress port
// ============================================================================

module ingress_driver (
  input  logic        clk,
  input  logic [1:0]  slice,
  input  logic        ready,
  output logic        valid,
  output logic [63:0] desc
);

  import p2mp_tb_pkg::*;

  bit [63:0] queue[$];
  int        valid_percent;
  bit        hold;
  bit        offered;
  bit        has_alternative[$];
  p2mp_model_pkg::lookup_t other[$];

  initial begin
    valid         = 1'b0;
    desc          = '0;
    valid_percent = 100;
    hold          = 1'b0;
    offered       = 1'b0;
  end

  // Descriptors to send, with an optional second table state
  task automatic send(bit [63:0] value);
    p2mp_model_pkg::lookup_t none;
    none = '0;
    queue.push_back(value);
    has_alternative.push_back(1'b0);
    other.push_back(none);
  endtask

  task automatic send_either(bit [63:0] value, p2mp_model_pkg::lookup_t alternative_result);
    queue.push_back(value);
    has_alternative.push_back(1'b1);
    other.push_back(alternative_result);
  endtask

  function automatic int waiting();
    return queue.size();
  endfunction

  function automatic void drop_all();
    queue.delete();
    has_alternative.delete();
    other.delete();
  endfunction

  // Offer at this negedge, taken at the coming edge when ready is 1 now
  always @(negedge clk) begin
    if (queue.size() != 0 && !hold && (offered || $urandom_range(99) < valid_percent)) begin
      valid = 1'b1;
      desc  = queue[0];
      if (ready === 1'b1) begin
        if (has_alternative[0])
          accept_either(int'(slice), desc, cycle + 1, other[0]);
        else
          accept(int'(slice), desc, cycle + 1);
        void'(queue.pop_front());
        void'(has_alternative.pop_front());
        void'(other.pop_front());
        offered = 1'b0;
      end else begin
        offered = 1'b1;
      end
    end else begin
      valid   = 1'b0;
      desc    = '0;
      offered = 1'b0;
    end
  end

endmodule
