// First-stage rounding and the transposing buffer between the IDFT stages
module idft_tbank (
  input  logic [5:0]              row_clk,
  input  logic [19:0]             write,
  input  logic [11:0]             shift_one,
  input  logic signed [18:0]      sum0_i,
  input  logic signed [18:0]      sum0_q,
  input  logic [4:0][34:0]        acc_i,
  input  logic [4:0][34:0]        acc_q,
  output logic [31:0]             head
);

  // Row n1 takes t[n1][k2] at its tail during the last block of a symbol, in
  // k2 order, while the rows shift one place every cycle toward the head of
  // row 0. Outside the last block a row tail takes the head of the next row,
  // so row 0 delivers t in the order n1, k2 that the second stage needs. The
  // last row of a symbol leaves row 0 while the next symbol enters behind it.
  // Entries alternate in polarity, the tail holding the true value and the
  // head its complement, so the inverting flops need no inverters.
  localparam int ROWS = 6;
  localparam int DEPTH = 12;

  logic [31:0] rounded [ROWS];

  // Rounding of the first stage, rnd(A, 15 + s1) then saturation
  function automatic logic [15:0] round_stage(input logic signed [35:0] value, input logic wide);
    logic signed [35:0] biased;
    logic signed [20:0] scaled;
    biased = value + (wide ? 36'sd32768 : 36'sd16384);
    scaled = wide ? 21'(biased >>> 16) : 21'(biased >>> 15);
    if (scaled > 21'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -21'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // Row 0 holds sums of X, and its twiddle is 32767 throughout. The product
  // is written as a shift and a subtraction, because synthesis otherwise
  // adds fifteen shifted copies and a sum bit drives far too many adders.
  assign rounded[0] = {round_stage((36'(sum0_q) <<< 15) - 36'(sum0_q), shift_one[1]),
                       round_stage((36'(sum0_i) <<< 15) - 36'(sum0_i), shift_one[0])};

  for (genvar r = 1; r < ROWS; r++) begin : g_round
    assign rounded[r] = {round_stage(36'(signed'(acc_q[r-1])), shift_one[2*r+1]),
                         round_stage(36'(signed'(acc_i[r-1])), shift_one[2*r])};
  end

  // rows
  logic [31:0] row_head [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [31:0] entry [DEPTH];
    logic [3:0]  take;

    // the last row takes its own sums at every shift
    if (r == ROWS - 1) begin : g_last
      assign take = '1;
    end else begin : g_inner
      assign take = write[4*r +: 4];
    end

    always_ff @(posedge row_clk[r]) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        entry[k] <= ~entry[k+1];
      end
      if (take[0]) begin
        entry[DEPTH-1][7:0] <= rounded[r][7:0];
      end else begin
        entry[DEPTH-1][7:0] <= row_head[(r + 1) % ROWS][7:0];
      end
      if (take[1]) begin
        entry[DEPTH-1][15:8] <= rounded[r][15:8];
      end else begin
        entry[DEPTH-1][15:8] <= row_head[(r + 1) % ROWS][15:8];
      end
      if (take[2]) begin
        entry[DEPTH-1][23:16] <= rounded[r][23:16];
      end else begin
        entry[DEPTH-1][23:16] <= row_head[(r + 1) % ROWS][23:16];
      end
      if (take[3]) begin
        entry[DEPTH-1][31:24] <= rounded[r][31:24];
      end else begin
        entry[DEPTH-1][31:24] <= row_head[(r + 1) % ROWS][31:24];
      end
    end

    assign row_head[r] = ~entry[0];
  end

  assign head = row_head[0];

endmodule
