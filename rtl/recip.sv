// Reciprocal of denominator plus noise: exponent e and r = floor((2^31 - 1) / m)
module recip (
  input  logic             clk,
  input  logic [31:0]      den,
  input  logic [31:0]      noise,
  output logic [1:0][15:0] r,
  output logic [4:0]       e
);

  // Seven stages: the saturating sum, the leading-one normalization to m in
  // [2^15, 2^16), then a restoring division. Quotient bit 15 is always one and
  // bit 14 is a radix-2 step beside the 3m add; bits 13 to 0 take radix-4
  // steps, two per stage, comparing 4R + 3 with m, 2m and 3m.

  // Radix-4 division step: remainder and two quotient bits
  function automatic logic [17:0] divide_step(input logic [15:0] rest, input logic [15:0] m,
                                              input logic [17:0] m3);
    logic [17:0] trial;
    trial = {rest, 2'b11};
    // the remainder is below m, so its top bits are dropped
    if ({1'b0, trial} >= {1'b0, m3}) begin
      return {16'(trial - m3), 2'd3};
    end else if (trial >= {1'b0, m, 1'b0}) begin
      return {16'(trial - {1'b0, m, 1'b0}), 2'd2};
    end else if (trial >= {2'b00, m}) begin
      return {16'(trial - {2'b00, m}), 2'd1};
    end
    return {trial[15:0], 2'd0};
  endfunction

  // sum
  logic [32:0] total;
  logic [31:0] value;

  assign total = {1'b0, den} + {1'b0, noise};

  always_ff @(posedge clk) begin
    if (total[32]) begin
      value <= 32'hffff_ffff;
    end else if (total[31:0] == 32'd0) begin
      value <= 32'd1;
    end else begin
      value <= total[31:0];
    end
  end

  // leading-one normalization
  logic [31:1] shifted_16;
  logic [31:9] shifted_8;
  logic [31:13] shifted_4;
  logic [31:15] shifted_2;
  logic [31:16] shifted_1;
  logic [4:0]  zeros;
  logic [15:0] mantissa;
  logic [4:0]  exponent_2;

  assign zeros[4] = value[31:16] == 16'd0;
  assign shifted_16 = zeros[4] ? {value[15:0], 15'd0} : value[31:1];
  assign zeros[3] = shifted_16[31:24] == 8'd0;
  assign shifted_8 = zeros[3] ? shifted_16[23:1] : shifted_16[31:9];
  assign zeros[2] = shifted_8[31:28] == 4'd0;
  assign shifted_4 = zeros[2] ? shifted_8[27:9] : shifted_8[31:13];
  assign zeros[1] = shifted_4[31:30] == 2'd0;
  assign shifted_2 = zeros[1] ? shifted_4[29:13] : shifted_4[31:15];
  assign zeros[0] = !shifted_2[31];
  assign shifted_1 = zeros[0] ? shifted_2[30:15] : shifted_2[31:16];

  always_ff @(posedge clk) begin
    mantissa <= shifted_1[31:16];
    exponent_2 <= ~zeros;
  end

  // bits 15 and 14, and 3m
  logic [16:0] trial_14;
  logic        taken_14;
  logic [15:0] divisor_3 [2];
  logic [17:0] triple_3;
  logic [15:0] rest_3;
  logic [1:0]  quotient_3;
  logic [4:0]  exponent_3;

  assign trial_14 = {~mantissa, 1'b1};
  assign taken_14 = trial_14 >= {1'b0, mantissa};

  always_ff @(posedge clk) begin
    divisor_3 <= '{mantissa, mantissa};
    triple_3 <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
    rest_3 <= taken_14 ? 16'(trial_14 - {1'b0, mantissa}) : trial_14[15:0];
    quotient_3 <= {1'b1, taken_14};
    exponent_3 <= exponent_2;
  end

  // radix-4 stages, with a divisor copy for each of the two steps
  logic [17:0] step_13;
  logic [17:0] step_11;
  logic [15:0] divisor_4 [2];
  logic [17:0] triple_4;
  logic [15:0] rest_4;
  logic [5:0]  quotient_4;
  logic [4:0]  exponent_4;

  assign step_13 = divide_step(rest_3, divisor_3[0], triple_3);
  assign step_11 = divide_step(step_13[17:2], divisor_3[1], triple_3);

  always_ff @(posedge clk) begin
    divisor_4 <= '{divisor_3[0], divisor_3[0]};
    triple_4 <= triple_3;
    rest_4 <= step_11[17:2];
    quotient_4 <= {quotient_3, step_13[1:0], step_11[1:0]};
    exponent_4 <= exponent_3;
  end

  logic [17:0] step_9;
  logic [17:0] step_7;
  logic [15:0] divisor_5 [2];
  logic [17:0] triple_5;
  logic [15:0] rest_5;
  logic [9:0]  quotient_5;
  logic [4:0]  exponent_5;

  assign step_9 = divide_step(rest_4, divisor_4[0], triple_4);
  assign step_7 = divide_step(step_9[17:2], divisor_4[1], triple_4);

  always_ff @(posedge clk) begin
    divisor_5 <= '{divisor_4[0], divisor_4[0]};
    triple_5 <= triple_4;
    rest_5 <= step_7[17:2];
    quotient_5 <= {quotient_4, step_9[1:0], step_7[1:0]};
    exponent_5 <= exponent_4;
  end

  logic [17:0] step_5;
  logic [17:0] step_3;
  logic [15:0] divisor_6;
  logic [17:0] triple_6;
  logic [15:0] rest_6;
  logic [13:0] quotient_6;
  logic [4:0]  exponent_6;

  assign step_5 = divide_step(rest_5, divisor_5[0], triple_5);
  assign step_3 = divide_step(step_5[17:2], divisor_5[1], triple_5);

  always_ff @(posedge clk) begin
    divisor_6 <= divisor_5[0];
    triple_6 <= triple_5;
    rest_6 <= step_3[17:2];
    quotient_6 <= {quotient_5, step_5[1:0], step_3[1:0]};
    exponent_6 <= exponent_5;
  end

  logic [17:0] trial_1;
  logic [1:0]  quotient_last;

  // last step: the quotient bits alone
  assign trial_1 = {rest_6, 2'b11};
  assign quotient_last = trial_1 >= triple_6 ? 2'd3 :
                         trial_1 >= {1'b0, divisor_6, 1'b0} ? 2'd2 :
                         trial_1 >= {2'b00, divisor_6} ? 2'd1 : 2'd0;

  // one copy of r for each multiplier
  always_ff @(posedge clk) begin
    r <= {2{quotient_6, quotient_last}};
    e <= exponent_6;
  end

endmodule
