// Second IDFT stage: 12-point transforms of the columns that the first stage delivers
module idft_engine12 (
  input  logic               clk,
  input  logic               data_clk,
  input  logic               column_clk,
  input  logic               rst_n,
  input  logic [31:0]        head,
  input  logic               load,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q
);

  // With k2 = 3a + 4b mod 12 and the table's exact quarter-turn symmetry,
  // each output is B = 32767 V0 + W(120 r) V1 + W(240 r) V2, where Vb is a
  // four-point sum over a taken with powers of j, q = n2 mod 4, r = n2 mod 3.
  // All twelve V are formed once per column, then each output needs only
  // the three constants 32767, 16384 and 28377 and stays an exact sum.
  localparam int COPIES = 12;
  localparam int PARTS = 6;

  logic [31:0]        column [11];
  logic [31:0]        value [12];
  logic signed [17:0] sum_i [3][4];
  logic signed [17:0] sum_q [3][4];
  logic signed [17:0] v_i [3][4];
  logic signed [17:0] v_q [3][4];

  logic [3:0]         select_valid;
  logic [3:0]         count;
  logic [3:0]         quarter [COPIES];
  logic [2:0]         third [2];
  logic signed [17:0] pick_i [3];
  logic signed [17:0] pick_q [3];

  logic [1:0]         combine_third [4][PARTS];
  logic signed [17:0] base_i [2];
  logic signed [17:0] base_q [2];
  logic signed [18:0] pair_sum_i [2];
  logic signed [18:0] pair_sum_q [2];
  logic signed [18:0] pair_diff_i [2];
  logic signed [18:0] pair_diff_q [2];
  logic signed [35:0] sum_full_i;
  logic signed [35:0] sum_full_q;
  logic signed [35:0] sum_half_i;
  logic signed [35:0] sum_half_q;
  logic signed [35:0] diff_plus_i;
  logic signed [35:0] diff_plus_q;
  logic signed [35:0] diff_minus_i;
  logic signed [35:0] diff_minus_q;

  logic signed [35:0] product_base_i;
  logic signed [35:0] product_base_q;
  logic signed [35:0] product_sum_i;
  logic signed [35:0] product_sum_q;
  logic signed [35:0] product_diff_i;
  logic signed [35:0] product_diff_q;

  logic signed [35:0] total_i;
  logic signed [35:0] total_q;

  // column in k2 order, the newest value straight from the head; odd stages
  // hold the complement
  always_ff @(posedge data_clk) begin
    column[0] <= head;
    for (int k = 1; k < 11; k++) begin
      column[k] <= ~column[k-1];
    end
  end

  for (genvar k = 0; k < 11; k++) begin : g_value
    assign value[k] = k % 2 == 0 ? column[10-k] : ~column[10-k];
  end
  assign value[11] = head;

  // four-point sums over a for each b
  for (genvar b = 0; b < 3; b++) begin : g_four
    logic signed [15:0] x_i [4];
    logic signed [15:0] x_q [4];
    logic signed [16:0] even_sum_i;
    logic signed [16:0] even_sum_q;
    logic signed [16:0] even_diff_i;
    logic signed [16:0] even_diff_q;
    logic signed [16:0] odd_sum_i;
    logic signed [16:0] odd_sum_q;
    logic signed [16:0] odd_diff_i;
    logic signed [16:0] odd_diff_q;

    for (genvar a = 0; a < 4; a++) begin : g_input
      assign x_i[a] = signed'(value[(3 * a + 4 * b) % 12][15:0]);
      assign x_q[a] = signed'(value[(3 * a + 4 * b) % 12][31:16]);
    end

    assign even_sum_i = 17'(x_i[0]) + 17'(x_i[2]);
    assign even_sum_q = 17'(x_q[0]) + 17'(x_q[2]);
    assign even_diff_i = 17'(x_i[0]) - 17'(x_i[2]);
    assign even_diff_q = 17'(x_q[0]) - 17'(x_q[2]);
    assign odd_sum_i = 17'(x_i[1]) + 17'(x_i[3]);
    assign odd_sum_q = 17'(x_q[1]) + 17'(x_q[3]);
    assign odd_diff_i = 17'(x_i[1]) - 17'(x_i[3]);
    assign odd_diff_q = 17'(x_q[1]) - 17'(x_q[3]);

    assign sum_i[b][0] = 18'(even_sum_i) + 18'(odd_sum_i);
    assign sum_q[b][0] = 18'(even_sum_q) + 18'(odd_sum_q);
    assign sum_i[b][1] = 18'(even_diff_i) - 18'(odd_diff_q);
    assign sum_q[b][1] = 18'(even_diff_q) + 18'(odd_diff_i);
    assign sum_i[b][2] = 18'(even_sum_i) - 18'(odd_sum_i);
    assign sum_q[b][2] = 18'(even_sum_q) - 18'(odd_sum_q);
    assign sum_i[b][3] = 18'(even_diff_i) + 18'(odd_diff_q);
    assign sum_q[b][3] = 18'(even_diff_q) - 18'(odd_diff_i);
  end

  always_ff @(posedge column_clk) begin
    v_i <= sum_i;
    v_q <= sum_q;
  end

  // output counter: n2 as one-hot q and r, with one running flag for the
  // count and thirds and one for every four quarter copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
      count <= 4'd0;
      for (int t = 0; t < 2; t++) begin
        third[t] <= 3'b001;
      end
      for (int c = 0; c < COPIES; c++) begin
        quarter[c] <= 4'b0001;
      end
    end else if (load) begin
      select_valid <= '1;
      count <= 4'd0;
      for (int t = 0; t < 2; t++) begin
        third[t] <= 3'b001;
      end
      for (int c = 0; c < COPIES; c++) begin
        quarter[c] <= 4'b0001;
      end
    end else begin
      if (select_valid[0]) begin
        if (count == 4'd11) begin
          select_valid <= '0;
        end
        count <= count + 4'd1;
        for (int t = 0; t < 2; t++) begin
          third[t] <= {third[t][1:0], third[t][2]};
        end
      end
      for (int c = 0; c < COPIES; c++) begin
        if (select_valid[1 + c / 4]) begin
          quarter[c] <= {quarter[c][2:0], quarter[c][3]};
        end
      end
    end
  end

  // pick V0, V1, V2 for q
  for (genvar b = 0; b < 3; b++) begin : g_pick
    always_comb begin
      pick_i[b] = '0;
      pick_q[b] = '0;
      for (int q = 0; q < 4; q++) begin
        if (quarter[4 * b][q]) begin
          pick_i[b][8:0] = pick_i[b][8:0] | v_i[b][q][8:0];
        end
        if (quarter[4 * b + 1][q]) begin
          pick_i[b][17:9] = pick_i[b][17:9] | v_i[b][q][17:9];
        end
        if (quarter[4 * b + 2][q]) begin
          pick_q[b][8:0] = pick_q[b][8:0] | v_q[b][q][8:0];
        end
        if (quarter[4 * b + 3][q]) begin
          pick_q[b][17:9] = pick_q[b][17:9] | v_q[b][q][17:9];
        end
      end
    end
  end

  // Base and pair sums have one copy for each term of their constant
  // products, and the third selects one copy for each six product bits.
  always_ff @(posedge data_clk) begin
    base_i <= '{pick_i[0], pick_i[0]};
    base_q <= '{pick_q[0], pick_q[0]};
    pair_sum_i[0] <= 19'(pick_i[1]) + 19'(pick_i[2]);
    pair_sum_i[1] <= 19'(pick_i[1]) + 19'(pick_i[2]);
    pair_sum_q[0] <= 19'(pick_q[1]) + 19'(pick_q[2]);
    pair_sum_q[1] <= 19'(pick_q[1]) + 19'(pick_q[2]);
    pair_diff_i[0] <= 19'(pick_i[1]) - 19'(pick_i[2]);
    pair_diff_i[1] <= 19'(pick_i[1]) - 19'(pick_i[2]);
    pair_diff_q[0] <= 19'(pick_q[1]) - 19'(pick_q[2]);
    pair_diff_q[1] <= 19'(pick_q[1]) - 19'(pick_q[2]);
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < PARTS; p++) begin
        combine_third[c][p] <= third[c / 2][1:0];
      end
    end
  end

  // constant products: r = 0 takes 32767 (V1 + V2), r = 1 and 2 take
  // -16384 (V1 + V2) and j 28377 (V1 - V2) with the sign of r
  always_ff @(posedge data_clk) begin
    product_base_i <= (36'(base_i[0]) <<< 15) - 36'(base_i[1]);
    product_base_q <= (36'(base_q[0]) <<< 15) - 36'(base_q[1]);
  end

  assign sum_full_i = (36'(pair_sum_i[0]) <<< 15) - 36'(pair_sum_i[1]);
  assign sum_full_q = (36'(pair_sum_q[0]) <<< 15) - 36'(pair_sum_q[1]);
  assign sum_half_i = -(36'(pair_sum_i[1]) <<< 14);
  assign sum_half_q = -(36'(pair_sum_q[1]) <<< 14);
  assign diff_plus_i = 36'(pair_diff_q[0]) * 36'sd28377;
  assign diff_plus_q = 36'(pair_diff_i[0]) * 36'sd28377;
  assign diff_minus_i = 36'(pair_diff_q[1]) * -36'sd28377;
  assign diff_minus_q = 36'(pair_diff_i[1]) * -36'sd28377;

  always_ff @(posedge data_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (combine_third[0][p][0]) begin
        product_sum_i[6*p +: 6] <= sum_full_i[6*p +: 6];
      end else begin
        product_sum_i[6*p +: 6] <= sum_half_i[6*p +: 6];
      end
      if (combine_third[1][p][0]) begin
        product_sum_q[6*p +: 6] <= sum_full_q[6*p +: 6];
      end else begin
        product_sum_q[6*p +: 6] <= sum_half_q[6*p +: 6];
      end
      if (combine_third[2][p][0]) begin
        product_diff_i[6*p +: 6] <= '0;
      end else if (combine_third[2][p][1]) begin
        product_diff_i[6*p +: 6] <= diff_minus_i[6*p +: 6];
      end else begin
        product_diff_i[6*p +: 6] <= diff_plus_i[6*p +: 6];
      end
      if (combine_third[3][p][0]) begin
        product_diff_q[6*p +: 6] <= '0;
      end else if (combine_third[3][p][1]) begin
        product_diff_q[6*p +: 6] <= diff_plus_q[6*p +: 6];
      end else begin
        product_diff_q[6*p +: 6] <= diff_minus_q[6*p +: 6];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    total_i <= product_base_i + product_sum_i + product_diff_i;
    total_q <= product_base_q + product_sum_q + product_diff_q;
  end

  // rnd(B, 17) and saturation
  function automatic logic signed [15:0] round_output(input logic signed [35:0] total);
    logic signed [35:0] biased;
    logic signed [18:0] scaled;
    biased = total + 36'sd65536;
    scaled = 19'(biased >>> 17);
    if (scaled > 19'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -19'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge data_clk) begin
    z_i <= round_output(total_i);
    z_q <= round_output(total_q);
  end

endmodule
