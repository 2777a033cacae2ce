// Normalizing multiply X = sat(rnd(numerator x r x 2^12, e), 16), in three stages
module normalize #(
  parameter int COPIES = 11
) (
  input  logic               clk,
  input  logic signed [15:0] num_i,
  input  logic signed [15:0] num_q,
  input  logic [15:0]        r,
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

  // the shift amount has one copy for the upper and one for the lower bits
  function automatic logic signed [15:0] scale(input logic signed [32:0] value, input logic [4:0] shift_low,
                                               input logic [4:0] shift_high);
    logic signed [32:0] shifted;
    shifted[16:0] = 17'(value >>> shift_low);
    shifted[32:17] = 16'((value >>> shift_high) >>> 17);
    if (shifted > 33'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -33'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  // products
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic [4:0]         shift_1 [2];

  always_ff @(posedge clk) begin
    product_i <= 32'(num_i * signed'({1'b0, r}));
    product_q <= 32'(num_q * signed'({1'b0, r}));
    shift_1[0] <= shift_of(e);
    shift_1[1] <= shift_of(e);
  end

  // rounding bias
  logic signed [32:0] biased_i;
  logic signed [32:0] biased_q;
  logic [4:0]         shift_2 [4];

  always_ff @(posedge clk) begin
    biased_i <= bias(product_i, shift_1[0]);
    biased_q <= bias(product_q, shift_1[1]);
    shift_2[0] <= shift_1[0];
    shift_2[1] <= shift_1[0];
    shift_2[2] <= shift_1[1];
    shift_2[3] <= shift_1[1];
  end

  // shift and saturation, one copy of X for each IDFT row
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  assign scaled_i = scale(biased_i, shift_2[0], shift_2[1]);
  assign scaled_q = scale(biased_q, shift_2[2], shift_2[3]);

  always_ff @(posedge clk) begin
    x_i <= {COPIES{scaled_i}};
    x_q <= {COPIES{scaled_q}};
  end

endmodule
