// Max-log demapper for QPSK and 16QAM with LLR shift and 6-bit saturation
module demap (
  input  logic               clk,
  input  logic               start,
  input  logic               start_qam16,
  input  logic [15:0]        start_threshold,
  input  logic [3:0]         start_shift,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  output logic [23:0]        llr
);

  // configuration, one copy per lane
  logic [3:0]  qam16;
  logic [15:0] threshold [2];
  logic [3:0]  shift [8];

  always_ff @(posedge clk) begin
    if (start) begin
      qam16 <= {4{start_qam16}};
      threshold[0] <= start_threshold;
      threshold[1] <= start_threshold;
      for (int c = 0; c < 8; c++) begin
        shift[c] <= start_shift;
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

  function automatic logic [5:0] scale(input logic signed [18:0] value, input logic [3:0] s);
    logic signed [18:0] shifted;
    shifted = value >>> s;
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
      biased[lane] <= bias(metric[lane], shift[2*lane]);
      llr[6*lane +: 6] <= scale(biased[lane], shift[2*lane+1]);
    end
  end

endmodule
