// Context load source
`timescale 1ns/1ps

module ctx_load_driver (
  input  logic         clk,
  input  longint       cycle,
  output logic         ctx_ld_valid,
  input  logic         ctx_ld_ready,
  output logic [127:0] ctx_ld_data,
  output logic         ctx_ld_last
);

  // Beats to send, {last, data}
  logic [128:0] queue [$];

  // Percentage of cycles without an offer, and the first cycle in which one may be made
  int gap_percent = 0;
  longint hold_until = 0;

  longint taken = 0;
  longint last_taken_cycle = 0;

  initial begin
    ctx_ld_valid = 1'b0;
    ctx_ld_data = '0;
    ctx_ld_last = 1'b0;
  end

  always @(posedge clk) begin
    bit offered;

    offered = ctx_ld_valid === 1'b1 && queue.size() > 0;
    if (offered && ctx_ld_ready === 1'b1) begin
      taken++;
      last_taken_cycle = cycle + 1;
      void'(queue.pop_front());
      offered = 1'b0;
    end

    // An offer stands until it is taken
    if (!offered) begin
      if (queue.size() > 0 && cycle + 2 >= hold_until && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        ctx_ld_valid <= 1'b1;
        ctx_ld_last <= queue[0][128];
        ctx_ld_data <= queue[0][127:0];
      end else begin
        ctx_ld_valid <= 1'b0;
        ctx_ld_last <= 1'b0;
      end
    end
  end

  function automatic void push(input logic last, input logic [127:0] data);
    queue.push_back({last, data});
  endfunction

  // The standing offer is withdrawn at the next edge
  function automatic void flush();
    queue.delete();
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

endmodule
