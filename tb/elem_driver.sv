// Element stream source
`timescale 1ns/1ps

module elem_driver (
  input  logic         clk,
  input  longint       cycle,
  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [127:0] elem_data,
  output logic [15:0]  elem_tag
);

  // Beats to send, {tag, data}, each with the cycles that elem_valid stays low in
  // front of it once the beat before it is taken (-1 for none)
  logic [143:0] queue [$];
  int pauses [$];

  // Percentage of cycles without an offer, and the first cycle in which one may be made
  int gap_percent = 0;
  longint hold_until = 0;

  longint taken = 0;
  longint last_taken_cycle = 0;

  // Cycles in which beats opening a subframe (symbol 0, subcarrier 0) were taken
  longint open_cycles [$];

  // Cycles in which beats pushed with a pause were taken
  longint paused_cycles [$];

  initial begin
    elem_valid = 1'b0;
    elem_data = '0;
    elem_tag = '0;
  end

  function automatic bit opens(input logic [15:0] tag);
    return tag[15:14] == 2'b00 && tag[10:7] == 4'd0 && tag[6:0] == 7'd0;
  endfunction

  always @(posedge clk) begin
    bit offered;

    offered = elem_valid === 1'b1 && queue.size() > 0;
    if (offered && elem_ready === 1'b1) begin
      taken++;
      last_taken_cycle = cycle + 1;
      if (opens(queue[0][143:128])) begin
        open_cycles.push_back(cycle + 1);
      end
      if (pauses[0] >= 0) begin
        paused_cycles.push_back(cycle + 1);
      end
      void'(queue.pop_front());
      void'(pauses.pop_front());
      offered = 1'b0;
    end

    // An offer stands until it is taken
    if (!offered) begin
      if (queue.size() > 0 && cycle + 2 >= hold_until && cycle + 2 > last_taken_cycle + pauses[0]
          && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        elem_valid <= 1'b1;
        elem_tag <= queue[0][143:128];
        elem_data <= queue[0][127:0];
      end else begin
        elem_valid <= 1'b0;
      end
    end
  end

  function automatic void push(input logic [15:0] tag, input logic [127:0] data);
    queue.push_back({tag, data});
    pauses.push_back(-1);
  endfunction

  // A beat offered once elem_valid has been low for `pause` cycles after the
  // beat before it was taken
  function automatic void push_after(input logic [15:0] tag, input logic [127:0] data, input int pause);
    queue.push_back({tag, data});
    pauses.push_back(pause);
  endfunction

  // The standing offer is withdrawn at the next edge
  function automatic void flush();
    queue.delete();
    pauses.delete();
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

endmodule
