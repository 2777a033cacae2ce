// Normalizing multiply X = sat(rnd(numerator x r x 2^12, e), 16), in three stages
module normalize #(
  parameter int COPIES = 21
) (
  input  logic               clk,
  input  logic signed [15:0] num_i,
  input  logic signed [15:0] num_q,
  input  logic [1:0][15:0]   r,
  input  logic [4:0]         e,
  output logic [COPIES-1:0][15:0] x_i,
  output logic [COPIES-1:0][15:0] x_q
);

  // With r of 2^15 or more, a nonzero product saturates whenever e is 12 or
  // less, so the shift of 2^12 and the rounding by e come down to a rounding
  // by e - 12, or none.
  function automatic logic [4:0] shift_of(input logic [4:0] exponent);
    return exponent > 5'd12 ? exponent - 5'd12 : 5'd0;
  endfunction

  function automatic logic signed [32:0] bias(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [32:0] half;
    half = shift == 5'd0 ? 33'sd0 : 33'sd1 <<< (shift - 5'd1);
    return 33'(value) + half;
  endfunction

  // each part of the shifted value takes its own copy of the shift amount
  function automatic logic signed [15:0] scale(input logic signed [32:0] value, input logic [4:0] shift [10]);
    logic signed [32:0] shifted;
    shifted[2:0] = 3'(value >>> shift[0]);
    shifted[4:3] = 2'((value >>> shift[1]) >>> 3);
    shifted[6:5] = 2'((value >>> shift[2]) >>> 5);
    shifted[8:7] = 2'((value >>> shift[3]) >>> 7);
    shifted[10:9] = 2'((value >>> shift[4]) >>> 9);
    shifted[12:11] = 2'((value >>> shift[5]) >>> 11);
    shifted[14:13] = 2'((value >>> shift[6]) >>> 13);
    shifted[16:15] = 2'((value >>> shift[7]) >>> 15);
    shifted[24:17] = 8'((value >>> shift[8]) >>> 17);
    shifted[32:25] = 8'((value >>> shift[9]) >>> 25);
    if (shifted > 33'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -33'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  // The numerator's sign bit is taken apart as a subtraction of r x 2^15, so
  // it drives one row of the multiplier instead of the sign extension of all.
  function automatic logic signed [31:0] multiply(input logic signed [15:0] numerator, input logic [15:0] reciprocal);
    logic signed [31:0] low_part;
    logic signed [31:0] sign_part;
    low_part = 32'(signed'({1'b0, numerator[14:0]}) * signed'({1'b0, reciprocal}));
    sign_part = numerator[15] ? signed'({1'b0, reciprocal, 15'd0}) : 32'sd0;
    return low_part - sign_part;
  endfunction

  // products
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic [4:0]         shift_1 [4];

  always_ff @(posedge clk) begin
    product_i <= multiply(num_i, r[0]);
    product_q <= multiply(num_q, r[1]);
    for (int c = 0; c < 4; c++) begin
      shift_1[c] <= shift_of(e);
    end
  end

  // rounding bias
  logic signed [32:0] biased_i;
  logic signed [32:0] biased_q;
  logic [4:0]         shift_2_i [10];
  logic [4:0]         shift_2_q [10];

  always_ff @(posedge clk) begin
    biased_i <= bias(product_i, shift_1[0]);
    biased_q <= bias(product_q, shift_1[1]);
    for (int c = 0; c < 10; c++) begin
      shift_2_i[c] <= shift_1[2];
      shift_2_q[c] <= shift_1[3];
    end
  end

  // shift and saturation, two copies of X for each IDFT product
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  assign scaled_i = scale(biased_i, shift_2_i);
  assign scaled_q = scale(biased_q, shift_2_q);

  always_ff @(posedge clk) begin
    x_i <= {COPIES{scaled_i}};
    x_q <= {COPIES{scaled_q}};
  end

endmodule
