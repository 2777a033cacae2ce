// First-stage IDFT row: X x W accumulated into one ring entry per column k2
module idft_mac (
  input  logic               clk,
  input  logic               ring_clk,
  input  logic [3:0][15:0]   x_i,
  input  logic [3:0][15:0]   x_q,
  input  logic [3:0][15:0]   w_cos,
  input  logic [3:0][15:0]   w_sin,
  input  logic               first,
  input  logic               used,
  input  logic [47:0]        chain_in,
  output logic signed [34:0] acc_i,
  output logic signed [34:0] acc_q,
  output logic [47:0]        chain_out
);

  // The ring holds the twelve partial sums of this row, one per column k2.
  // An element adds its product to the oldest entry, which belongs to its
  // column, and the sum enters as the newest. The first block of a symbol
  // starts from zero. Sums stay exact, 35 bits for six products. Odd ring
  // stages hold the complement, so the library's inverting flops chain
  // without inverters. A row that the allocation does not use carries two
  // LLR beats per entry instead, as part of the output delay line.
  localparam int DEPTH = 12;
  localparam int HALF = 18;

  logic signed [30:0] product_ic;
  logic signed [30:0] product_qs;
  logic signed [30:0] product_is;
  logic signed [30:0] product_qc;
  logic [3:0]         first_copy;
  logic [3:0]         used_copy;
  logic signed [34:0] ring_i [DEPTH];
  logic signed [34:0] ring_q [DEPTH];
  logic [34:0]        head_i;
  logic [34:0]        head_q;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  // Each product is split into four byte products, and each operand comes
  // in two copies, one for each byte of the other, so that an operand bit
  // drives one quarter of the partial products. The sign bits are taken
  // apart as subtractions, so each drives one row instead of the sign
  // extension of all. The sum is exact modulo 2^31, as before the split.
  function automatic logic signed [30:0] multiply(input logic [1:0][15:0] x, input logic [1:0][15:0] w);
    logic signed [30:0] low_low;
    logic signed [30:0] low_high;
    logic signed [30:0] high_low;
    logic signed [30:0] high_high;
    logic signed [30:0] x_sign;
    logic signed [30:0] w_sign;
    logic               both_signs;
    low_low = 31'({8'd0, x[0][7:0]} * {8'd0, w[0][7:0]});
    low_high = 31'({8'd0, x[1][7:0]} * {9'd0, w[0][14:8]});
    high_low = 31'({9'd0, x[0][14:8]} * {8'd0, w[1][7:0]});
    high_high = 31'({9'd0, x[1][14:8]} * {9'd0, w[1][14:8]});
    x_sign = x[0][15] ? 31'(w[1][14:0]) <<< 15 : 31'sd0;
    w_sign = w[0][15] ? 31'(x[1][14:0]) <<< 15 : 31'sd0;
    both_signs = x[1][15] && w[1][15];
    return low_low + (low_high <<< 8) + (high_low <<< 8) + (high_high <<< 16) - x_sign - w_sign + (31'(both_signs) <<< 30);
  endfunction

  // products
  always_ff @(posedge clk) begin
    product_ic <= multiply(x_i[1:0], w_cos[1:0]);
    product_qs <= multiply(x_q[1:0], w_sin[1:0]);
    product_is <= multiply(x_i[3:2], w_sin[3:2]);
    product_qc <= multiply(x_q[3:2], w_cos[3:2]);
    first_copy <= {4{first}};
    used_copy <= {4{used}};
  end

  // the first block of a symbol clears its column
  assign head_i[HALF-1:0] = first_copy[0] ? '0 : ~ring_i[DEPTH-1][HALF-1:0];
  assign head_i[34:HALF] = first_copy[1] ? '0 : ~ring_i[DEPTH-1][34:HALF];
  assign head_q[HALF-1:0] = first_copy[2] ? '0 : ~ring_q[DEPTH-1][HALF-1:0];
  assign head_q[34:HALF] = first_copy[3] ? '0 : ~ring_q[DEPTH-1][34:HALF];

  assign sum_i = signed'(head_i) + 35'(product_ic) - 35'(product_qs);
  assign sum_q = signed'(head_q) + 35'(product_is) + 35'(product_qc);

  // ring of partial sums
  always_ff @(posedge ring_clk) begin
    ring_i[0][11:0] <= used_copy[0] ? sum_i[11:0] : chain_in[11:0];
    ring_i[0][23:12] <= used_copy[1] ? sum_i[23:12] : chain_in[23:12];
    ring_i[0][34:24] <= used_copy[2] ? sum_i[34:24] : chain_in[34:24];
    ring_q[0][34:13] <= sum_q[34:13];
    ring_q[0][12:0] <= used_copy[3] ? sum_q[12:0] : chain_in[47:35];
    for (int k = 1; k < DEPTH; k++) begin
      ring_i[k] <= ~ring_i[k-1];
      ring_q[k] <= ~ring_q[k-1];
    end
  end

  assign acc_i = ring_i[0];
  assign acc_q = ring_q[0];
  assign chain_out = ~{ring_q[DEPTH-1][12:0], ring_i[DEPTH-1]};

endmodule
