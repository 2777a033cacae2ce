// Max-log demapper for QPSK and 16QAM with LLR shift and 6-bit saturation
module demap (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               start,
  input  logic               start_qam16,
  input  logic [15:0]        start_threshold,
  input  logic [1:0][3:0]    start_shift,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  output logic [23:0]        llr
);

  // configuration, one copy per lane and seven more for each lane's shifter, in
  // a bank clocked only at the start; lanes 0 and 1 take shift copy 0, lanes 2
  // and 3 copy 1
  logic        config_clk;
  logic [3:0]  qam16;
  logic [15:0] threshold [2];
  logic [3:0]  bias_shift [4];
  logic [3:0]  scale_shift [4][7];

  clk_gate u_config_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    qam16 <= {4{start_qam16}};
    threshold[0] <= start_threshold;
    threshold[1] <= start_threshold;
    for (int lane = 0; lane < 4; lane++) begin
      bias_shift[lane] <= start_shift[lane / 2];
      for (int c = 0; c < 7; c++) begin
        scale_shift[lane][c] <= start_shift[lane / 2];
      end
    end
  end

  // Sign bit a(u) and magnitude bit b(u) = T - |u|. |u| < T exactly when b is
  // positive, so both come from adders that run side by side.
  function automatic logic [35:0] metrics(input logic signed [15:0] u, input logic [15:0] t);
    logic signed [17:0] value;
    logic signed [17:0] level;
    logic signed [17:0] magnitude;
    logic signed [17:0] sign_metric;
    value = 18'(u);
    level = signed'({2'b00, t});
    magnitude = u[15] ? level + value : level - value;
    if (magnitude > 18'sd0) begin
      sign_metric = value;
    end else if (u[15]) begin
      sign_metric = (value <<< 1) + level;
    end else begin
      sign_metric = (value <<< 1) - level;
    end
    return {magnitude, sign_metric};
  endfunction

  function automatic logic signed [18:0] bias(input logic signed [17:0] value, input logic [3:0] s);
    logic signed [18:0] half;
    half = s == 4'd0 ? 19'sd0 : 19'sd1 <<< (s - 4'd1);
    return 19'(value) + half;
  endfunction

  // each part of the shifted value takes its own copy of the shift
  function automatic logic [5:0] scale(input logic signed [18:0] value, input logic [3:0] s [7]);
    logic signed [18:0] shifted;
    shifted[1:0] = 2'(value >>> s[0]);
    shifted[2] = 1'((value >>> s[6]) >>> 2);
    shifted[5:3] = 3'((value >>> s[1]) >>> 3);
    shifted[8:6] = 3'((value >>> s[2]) >>> 6);
    shifted[10:9] = 2'((value >>> s[3]) >>> 9);
    shifted[14:11] = 4'((value >>> s[4]) >>> 11);
    shifted[18:15] = 4'((value >>> s[5]) >>> 15);
    if (shifted > 19'sd31) begin
      return 6'h1f;
    end else if (shifted < -19'sd32) begin
      return 6'h20;
    end
    return shifted[5:0];
  endfunction

  // metrics
  logic [35:0]        metric_i;
  logic [35:0]        metric_q;
  logic signed [17:0] metric [4];

  assign metric_i = metrics(z_i, threshold[0]);
  assign metric_q = metrics(z_q, threshold[1]);

  always_ff @(posedge clk) begin
    metric[0] <= qam16[0] ? signed'(metric_i[17:0]) : 18'(z_i);
    metric[1] <= qam16[1] ? signed'(metric_q[17:0]) : 18'(z_q);
    metric[2] <= qam16[2] ? signed'(metric_i[35:18]) : 18'sd0;
    metric[3] <= qam16[3] ? signed'(metric_q[35:18]) : 18'sd0;
  end

  // rounding bias, then shift and saturation
  logic signed [18:0] biased [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      biased[lane] <= bias(metric[lane], bias_shift[lane]);
      llr[6*lane +: 6] <= scale(biased[lane], scale_shift[lane]);
    end
  end

endmodule
