// Context store sink with a random ready
`timescale 1ns/1ps

module ctx_store_monitor (
  input  logic         clk,
  input  longint       cycle,
  input  logic         ctx_st_valid,
  output logic         ctx_st_ready,
  input  logic [127:0] ctx_st_data,
  input  logic         ctx_st_last
);

  // Beats taken, {last, data}
  logic [128:0] taken [$];

  // Percentage of cycles with ready high
  int ready_percent = 100;

  longint last_taken_cycle = 0;

  initial begin
    ctx_st_ready = 1'b0;
  end

  always @(posedge clk) begin
    if (ctx_st_valid === 1'b1 && ctx_st_ready === 1'b1) begin
      taken.push_back({ctx_st_last, ctx_st_data});
      last_taken_cycle = cycle + 1;
    end
    ctx_st_ready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
  end

  function automatic void clear();
    taken.delete();
  endfunction

endmodule
