// M-point IDFT (M = 12P) of one data symbol after another, one value per cycle
module idft (
  input  logic               clk,
  input  logic               run_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [5:0]         start,
  input  logic [2:0]         nprb,
  input  logic [4:0]         early_valid,
  input  logic               x_valid,
  input  logic [20:0][15:0]  x_i,
  input  logic [20:0][15:0]  x_q,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q,
  input  logic               pair_shift,
  input  logic [47:0]        pair_in,
  output logic [47:0]        pair_out
);

  // The first stage accumulates X[12 k1 + k2] x W(n1 k) for every row n1 as
  // the elements arrive, so a symbol's first-stage values are complete a few
  // cycles after its last element. They pass through a transposing buffer to
  // the 12-point engine, which emits column n1 after column n1 - 1 while the
  // next symbol is being taken in. The twiddles run two cycles ahead of X.
  // First-stage rows beyond P form the LLR delay line of 24 (6 - P) cycles,
  // two beats per ring entry, shifted every second cycle.
  localparam int ROWS = 6;

  // configuration, one copy per region, in a bank clocked only at the start.
  // Start copy 0 loads the bank and the element count, copy r clears the
  // twiddle of row r.
  logic               config_clk;
  logic [7:0]         size;
  logic [3:0]         last_block;
  logic [ROWS-1:0]    row_used;
  logic [ROWS-1:1]    row_used_mac;
  logic [3:0][ROWS-1:1] tap_row;
  logic [11:0]        shift_one;
  logic [5:0]         increment [1:ROWS-1];

  clk_gate u_config_gate (
    .clk         (clk),
    .enable      (start[0]),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    size <= 8'(nprb) * 8'd12;
    last_block <= 4'(nprb) - 4'd1;
    shift_one <= {12{nprb > 3'd2}};
    for (int r = 0; r < ROWS; r++) begin
      row_used[r] <= 3'(r) < nprb;
    end
    for (int r = 1; r < ROWS; r++) begin
      row_used_mac[r] <= 3'(r) < nprb;
      for (int c = 0; c < 4; c++) begin
        tap_row[c][r] <= 3'(r) == nprb;
      end
    end
    for (int r = 1; r < ROWS; r++) begin
      case (nprb)
        3'd1: increment[r] <= 6'(r * 60);
        3'd2: increment[r] <= 6'(r * 30);
        3'd3: increment[r] <= 6'(r * 20);
        3'd4: increment[r] <= 6'(r * 15);
        3'd5: increment[r] <= 6'(r * 12);
        default: increment[r] <= 6'(r * 10);
      endcase
    end
  end

  // element position k = 12 k1 + k2 at the X stage
  logic [3:0] x_k2;
  logic [3:0] x_k1;
  logic       x_first;
  logic       x_last;
  logic       x_end;

  always_ff @(posedge clk) begin
    if (!rst_n || start[0]) begin
      x_k2 <= 4'd0;
      x_k1 <= 4'd0;
    end else if (x_valid) begin
      if (x_k2 == 4'd11) begin
        x_k2 <= 4'd0;
        x_k1 <= x_last ? 4'd0 : x_k1 + 4'd1;
      end else begin
        x_k2 <= x_k2 + 4'd1;
      end
    end
  end

  assign x_first = x_k1 == 4'd0;
  assign x_last = x_k1 == last_block;
  assign x_end = x_last && x_k2 == 4'd11;

  // stage flags: M1 holds the products, M2 the newest partial sums
  logic        m1_valid;
  logic        m1_last;
  logic        m1_end;
  logic        m2_valid;
  logic        m2_end;
  logic [19:0] m2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_last <= 1'b0;
      m1_end <= 1'b0;
      m2_valid <= 1'b0;
      m2_end <= 1'b0;
      m2_last <= '0;
    end else begin
      m1_valid <= x_valid;
      m1_last <= x_valid && x_last;
      m1_end <= x_valid && x_end;
      m2_valid <= m1_valid;
      m2_end <= m1_end;
      m2_last <= {20{m1_last}};
    end
  end

  // twiddles
  logic [3:0][15:0] w_cos [1:ROWS-1];
  logic [3:0][15:0] w_sin [1:ROWS-1];

  for (genvar r = 1; r < ROWS; r++) begin : g_twiddle
    idft_twiddle u_twiddle (
      .clk       (run_clk),
      .clear     (start[r]),
      .advance   (early_valid[r-1]),
      .increment (increment[r]),
      .w_cos     (w_cos[r]),
      .w_sin     (w_sin[r])
    );
  end

  // first stage
  logic ring_clk;

  clk_gate u_ring_gate (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  logic [4:0][34:0] acc_i;
  logic [4:0][34:0] acc_q;
  logic [47:0]      chain [1:ROWS];

  assign chain[ROWS] = pair_in;

  for (genvar r = 1; r < ROWS; r++) begin : g_row
    logic               row_ring_clk;
    logic signed [34:0] row_acc_i;
    logic signed [34:0] row_acc_q;

    clk_gate u_row_ring_gate (
      .clk         (clk),
      .enable      (row_used_mac[r] ? m1_valid : pair_shift),
      .test_enable (scan_en),
      .gclk        (row_ring_clk)
    );

    idft_mac u_mac (
      .clk       (run_clk),
      .ring_clk  (row_ring_clk),
      .x_i       (x_i[4*r:4*r-3]),
      .x_q       (x_q[4*r:4*r-3]),
      .w_cos     (w_cos[r]),
      .w_sin     (w_sin[r]),
      .first     (x_first),
      .used      (row_used_mac[r]),
      .chain_in  (chain[r+1]),
      .acc_i     (row_acc_i),
      .acc_q     (row_acc_q),
      .chain_out (chain[r])
    );

    assign acc_i[r-1] = row_acc_i;
    assign acc_q[r-1] = row_acc_q;
  end

  // delay line output: the head of row P
  always_comb begin
    pair_out = '0;
    for (int r = 1; r < ROWS; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (tap_row[c][r]) begin
          pair_out[12*c +: 12] = pair_out[12*c +: 12] | chain[r][12*c +: 12];
        end
      end
    end
  end

  // row 0 sums X alone, one cycle late to match the other rows. Odd ring
  // stages hold the complement, as in the other rows.
  logic signed [15:0] x0_i;
  logic signed [15:0] x0_q;
  logic [3:0]         x0_first;
  logic signed [18:0] ring0_i [12];
  logic signed [18:0] ring0_q [12];
  logic signed [18:0] ring0_head_i;
  logic signed [18:0] ring0_head_q;

  always_ff @(posedge run_clk) begin
    x0_i <= signed'(x_i[0]);
    x0_q <= signed'(x_q[0]);
    x0_first <= {4{x_first}};
  end

  assign ring0_head_i[9:0] = x0_first[0] ? '0 : ~ring0_i[11][9:0];
  assign ring0_head_i[18:10] = x0_first[1] ? '0 : ~ring0_i[11][18:10];
  assign ring0_head_q[9:0] = x0_first[2] ? '0 : ~ring0_q[11][9:0];
  assign ring0_head_q[18:10] = x0_first[3] ? '0 : ~ring0_q[11][18:10];

  always_ff @(posedge ring_clk) begin
    ring0_i[0] <= ring0_head_i + 19'(x0_i);
    ring0_q[0] <= ring0_head_q + 19'(x0_q);
    for (int k = 1; k < 12; k++) begin
      ring0_i[k] <= ~ring0_i[k-1];
      ring0_q[k] <= ~ring0_q[k-1];
    end
  end

  // transposing buffer, rows beyond P stopped
  logic [ROWS-1:0] row_clk;
  logic [31:0]     head;

  for (genvar r = 0; r < ROWS; r++) begin : g_bank_gate
    clk_gate u_bank_gate (
      .clk         (run_clk),
      .enable      (row_used[r]),
      .test_enable (scan_en),
      .gclk        (row_clk[r])
    );
  end

  idft_tbank u_tbank (
    .row_clk   (row_clk),
    .write     (m2_last),
    .shift_one (shift_one),
    .sum0_i    (ring0_i[0]),
    .sum0_q    (ring0_q[0]),
    .acc_i     (acc_i),
    .acc_q     (acc_q),
    .head      (head)
  );

  // reads: M values from the cycle after a symbol's last write
  logic [7:0] read_count;
  logic [3:0] read_k2;
  logic       read_active;
  logic       column_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= 8'd0;
      read_k2 <= 4'd0;
    end else if (m2_valid && m2_end) begin
      read_count <= size;
      read_k2 <= 4'd0;
    end else if (read_active) begin
      read_count <= read_count - 8'd1;
      read_k2 <= read_k2 == 4'd11 ? 4'd0 : read_k2 + 4'd1;
    end
  end

  assign read_active = read_count != 8'd0;
  assign column_load = read_active && read_k2 == 4'd11;

  // second stage
  logic column_clk;

  clk_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load),
    .test_enable (scan_en),
    .gclk        (column_clk)
  );

  idft_engine12 u_engine (
    .clk        (clk),
    .data_clk   (run_clk),
    .column_clk (column_clk),
    .rst_n      (rst_n),
    .head       (head),
    .load       (column_load),
    .z_i        (z_i),
    .z_q        (z_q)
  );

endmodule
