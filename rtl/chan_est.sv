// Channel estimator: least-squares estimate and repetition filter on DMRS symbols,
// estimate lookup on data symbols.
//
// Every lane waits in a short delay line for the estimate word of its position,
// which is read once per beat. On DMRS symbols the lane is multiplied by the
// conjugate DMRS value, rounded, filtered against the old estimate and written
// back into the same word once its last lane is done; the DMRS word of a group of
// four positions is read with the group's first beat. On data symbols the lane
// leaves with its estimates for the combiner. Reads and writes sit on the grid
// that elem_align keeps, so the bus never carries two requests in one cycle.
module chan_est #(
  parameter int LANES = 2,
  localparam int LANE_BITS = (LANES == 1) ? 2 : 1,
  localparam int LANE_WIDTH = 32 * LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [1:0]            in_slot,
  input  logic                  in_hop,
  input  logic [3:0]            in_symbol,
  input  logic [6:0]            in_pos,
  input  logic [LANE_BITS-1:0]  in_lane,
  input  logic [LANE_WIDTH-1:0] in_data,
  // subframe edges, which the fixed schedule does not need
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  in_first,
  input  logic                  in_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  in_fresh_acc,
  input  logic                  in_fresh_hop,
  input  logic [2:0]            in_k,
  input  logic [3:0]            in_nshift,

  output logic                  est_req,
  output logic                  est_we,
  output logic [1:0]            est_slot,
  output logic [7:0]            est_addr,
  output logic [127:0]          est_wdata,
  input  logic [3:0][127:0]     est_rdata,

  output logic                  out_valid,
  output logic [1:0]            out_slot,
  output logic [3:0]            out_symbol,
  output logic [6:0]            out_pos,
  output logic [LANE_BITS-1:0]  out_lane,
  output logic [3:0][LANE_WIDTH-1:0] out_data,
  output logic [4:0][LANE_WIDTH-1:0] out_h,
  output logic                  out_fresh_acc,
  output logic [3:0]            out_nshift,

  output logic [3:0]            busy
);

  localparam int BEAT_CYCLES = 4 / LANES;
  localparam int LANES_PER_BEAT = 4 / LANES;

  // The write of a DMRS beat goes on the bus WRITE_DELAY cycles after its estimate
  // read. The value is the one that lands every write in a cycle that the frame of
  // elem_align leaves free: 10 for a frame of 9 cycles, 13 for a frame of 16.
  localparam int WRITE_DELAY = (LANES == 2) ? 10 : 13;
  localparam int RESULT_STAGE = WRITE_DELAY + 2 - BEAT_CYCLES;
  localparam int BUSY_CYCLES = WRITE_DELAY + 3;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES_PER_BEAT - 1);
  localparam int LANE_GROUPS = LANE_WIDTH / 16;

  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end else if (value < -24'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // memory requests from the input
  logic       in_dmrs;
  logic       dmrs_read;
  logic       estimate_read;
  logic [7:0] dmrs_address;
  logic [7:0] estimate_address;

  assign in_dmrs = (in_symbol[3:1] == 3'd0);
  assign dmrs_read = in_valid && in_dmrs && (in_lane == '0) && (in_pos[1:0] == 2'd0);
  assign estimate_read = in_valid && (in_lane == LANE_BITS'(1)) &&
                         !(in_dmrs && !in_symbol[0] && in_fresh_hop);
  assign dmrs_address = 8'd144 + (in_symbol[0] ? 8'd18 : 8'd0) + 8'(in_pos[6:2]);
  assign estimate_address = (in_hop ? 8'd72 : 8'd0) + 8'(in_pos);

  // delay line: stage n holds a lane n cycles after it arrived
  logic [6:1]                 early_dmrs;
  logic [6:1]                 early_data;
  logic [6:1][LANE_WIDTH-1:0] early_y;
  logic [LANE_WIDTH-1:0]      cross_y;
  logic [LANE_WIDTH-1:0]      sample_twin;
  logic [LANE_WIDTH-1:0]      cross_twin;
  logic [6:1][1:0]            early_slot;
  logic [6:1]                 early_hop;
  logic [6:1][3:0]            early_symbol;
  logic [6:1][6:0]            early_pos;
  logic [6:1][LANE_BITS-1:0]  early_lane;
  logic [6:1]                 early_fresh_acc;
  logic [6:1]                 early_fresh_hop;
  logic [6:1][2:0]            early_k;
  logic [6:1][3:0]            early_nshift;
  logic                       early_gclk;

  clk_gate u_early_gate (
    .clk         (clk),
    .enable      (in_valid || (early_dmrs[5:1] != '0) || (early_data[5:1] != '0)),
    .test_enable (scan_en),
    .gclk        (early_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_dmrs <= '0;
      early_data <= '0;
    end else begin
      early_dmrs <= {early_dmrs[5:1], in_valid && in_dmrs};
      early_data <= {early_data[5:1], in_valid && !in_dmrs};
    end
  end

  always_ff @(posedge early_gclk) begin
    early_y <= {early_y[5:1], in_data};
    cross_y <= early_y[4];
    sample_twin <= early_y[4];
    cross_twin <= early_y[4];
    early_slot <= {early_slot[5:1], in_slot};
    early_hop <= {early_hop[5:1], in_hop};
    early_symbol <= {early_symbol[5:1], in_symbol};
    early_pos <= {early_pos[5:1], in_pos};
    early_lane <= {early_lane[5:1], in_lane};
    early_fresh_acc <= {early_fresh_acc[5:1], in_fresh_acc};
    early_fresh_hop <= {early_fresh_hop[5:1], in_fresh_hop};
    early_k <= {early_k[5:1], in_k};
    early_nshift <= {early_nshift[5:1], in_nshift};
  end

  // read tracking: stage n holds the read that went on the bus n cycles ago
  logic            est_dmrs_kind;
  logic [3:1]      track_estimate;
  logic [3:1]      track_dmrs;
  logic [2:1][1:0] track_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_estimate <= '0;
      track_dmrs <= '0;
    end else begin
      track_estimate <= {track_estimate[2:1], est_req && !est_we && !est_dmrs_kind};
      track_dmrs <= {track_dmrs[2:1], est_req && !est_we && est_dmrs_kind};
    end
  end

  always_ff @(posedge clk) begin
    track_slot[2:1] <= {track_slot[1], est_slot};
  end

  // read words
  logic [127:0] read_word;
  logic [127:0] estimate_word;
  logic [127:0] dmrs_word;
  logic         estimate_gclk;
  logic         dmrs_gclk;

  // The slot select of the read data is copied, one copy for each group of 16 bits.
  logic [7:0][1:0] track_slot_copy;

  always_ff @(posedge clk) begin
    track_slot_copy <= {8{track_slot[2]}};
  end

  for (genvar g = 0; g < 8; g++) begin : g_read_word
    assign read_word[16 * g +: 16] = est_rdata[track_slot_copy[g]][16 * g +: 16];
  end

  clk_gate u_estimate_gate (
    .clk         (clk),
    .enable      (track_estimate[3]),
    .test_enable (scan_en),
    .gclk        (estimate_gclk)
  );

  clk_gate u_dmrs_gate (
    .clk         (clk),
    .enable      (track_dmrs[3]),
    .test_enable (scan_en),
    .gclk        (dmrs_gclk)
  );

  always_ff @(posedge estimate_gclk) begin
    estimate_word <= read_word;
  end

  always_ff @(posedge dmrs_gclk) begin
    dmrs_word <= read_word;
  end

  // DMRS pipeline tokens, stage n as in the delay line
  logic [RESULT_STAGE:7]                 late_valid;
  logic [RESULT_STAGE:7][1:0]            late_slot;
  logic [RESULT_STAGE:7]                 late_hop;
  logic [RESULT_STAGE:7][6:0]            late_pos;
  logic [RESULT_STAGE:7][LANE_BITS-1:0]  late_lane;
  logic                                  late_first_symbol;
  logic [LANES-1:0][2:0]                 late_k;
  logic [2:0]                            late_k_copy;
  logic                                  dmrs_gclk_pipe;

  clk_gate u_pipe_gate (
    .clk         (clk),
    .enable      (early_dmrs[5] || early_dmrs[6] || (late_valid[RESULT_STAGE-1:7] != '0)),
    .test_enable (scan_en),
    .gclk        (dmrs_gclk_pipe)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[RESULT_STAGE-1:7], early_dmrs[6]};
    end
  end

  always_ff @(posedge dmrs_gclk_pipe) begin
    late_slot <= {late_slot[RESULT_STAGE-1:7], early_slot[6]};
    late_hop <= {late_hop[RESULT_STAGE-1:7], early_hop[6]};
    late_pos <= {late_pos[RESULT_STAGE-1:7], early_pos[6]};
    late_lane <= {late_lane[RESULT_STAGE-1:7], early_lane[6]};
    late_first_symbol <= !early_symbol[6][0];
    late_k <= {LANES{early_fresh_hop[6] ? 3'd0 : early_k[6]}};
    late_k_copy <= early_fresh_hop[6] ? 3'd0 : early_k[6];
  end

  // Selects of stages 5, 6 and 8 are copied, one copy for each group of about 16 bits
  // that they steer. The copies of k take a source register for each antenna,
  // and the one-hot copies one of their own.
  logic [1:0][1:0]                         dmrs_lane_copy;
  logic [6*LANE_GROUPS-1:0][LANE_BITS-1:0] lane_copy;
  logic [LANE_BITS-1:0]                    early_lane_copy;
  logic [LANES-1:0][5:0][2:0]              k_copy;
  logic [LANES-1:0][1:0][1:0][7:0]         k_hot_copy;
  logic [LANES-1:0][1:0]                   first_symbol_copy;

  // the lane of stage 5 has a twin, the source of half of the lane copies
  always_ff @(posedge early_gclk) begin
    dmrs_lane_copy <= {2{early_pos[4][1:0]}};
    early_lane_copy <= early_lane[4];
    lane_copy[3*LANE_GROUPS-1:0] <= {(3 * LANE_GROUPS){early_lane[5]}};
    lane_copy[6*LANE_GROUPS-1:3*LANE_GROUPS] <= {(3 * LANE_GROUPS){early_lane_copy}};
  end

  always_ff @(posedge dmrs_gclk_pipe) begin
    for (int a = 0; a < LANES; a++) begin
      k_copy[a] <= {6{late_k[a]}};
    end
    k_hot_copy <= {(4 * LANES){8'd1 << late_k_copy}};
    first_symbol_copy <= {(2 * LANES){late_first_symbol}};
  end

  // conjugate DMRS value of the position in stage 5
  logic signed [15:0] dmrs_i;
  logic signed [15:0] dmrs_q;

  assign dmrs_i = dmrs_word[32 * dmrs_lane_copy[0] +: 16];
  assign dmrs_q = dmrs_word[32 * dmrs_lane_copy[1] + 16 +: 16];

  // Each product is split over the low byte of g (unsigned) and its high byte
  // (signed), and each half takes its own copy of the sample, so that a
  // sample bit drives half of the partial products.
  function automatic logic [31:0] multiply(input logic [15:0] g, input logic [15:0] y_low, input logic [15:0] y_high);
    logic [31:0] low_part;
    logic [31:0] high_part;
    low_part = 32'(signed'(y_low) * signed'({1'b0, g[7:0]}));
    high_part = 32'(signed'(y_high) * signed'(g[15:8]));
    return low_part + (high_part << 8);
  endfunction

  // per antenna: LS = sat(rnd(y g, 15)), then the filter step
  logic [LANE_WIDTH-1:0] result;

  for (genvar a = 0; a < LANES; a++) begin : g_antenna
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [15:0] y_cross_i;
    logic signed [15:0] y_cross_q;
    logic signed [15:0] twin_i;
    logic signed [15:0] twin_q;
    logic signed [15:0] twin_cross_i;
    logic signed [15:0] twin_cross_q;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;
    logic signed [18:0] sum_i;
    logic signed [18:0] sum_q;
    // the low bits only carry into the rounded part
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] full_sum_i;
    logic signed [32:0] full_sum_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [15:0] ls_i;
    logic signed [15:0] ls_q;
    logic signed [15:0] h0_i7;
    logic signed [15:0] h0_q7;
    logic signed [15:0] h0_i8;
    logic signed [15:0] h0_q8;
    logic signed [15:0] h0_i9;
    logic signed [15:0] h0_q9;
    logic signed [16:0] old_part_i;
    logic signed [16:0] old_part_q;
    logic signed [16:0] new_part_i;
    logic signed [16:0] new_part_q;
    logic signed [15:0] filtered_i;
    logic signed [15:0] filtered_q;

    assign y_i = early_y[5][32 * a +: 16];
    assign y_q = early_y[5][32 * a + 16 +: 16];
    assign y_cross_i = cross_y[32 * a +: 16];
    assign y_cross_q = cross_y[32 * a + 16 +: 16];
    assign twin_i = sample_twin[32 * a +: 16];
    assign twin_q = sample_twin[32 * a + 16 +: 16];
    assign twin_cross_i = cross_twin[32 * a +: 16];
    assign twin_cross_q = cross_twin[32 * a + 16 +: 16];

    // stage 5: products, the cross products from the sample's copies
    always_ff @(posedge dmrs_gclk_pipe) begin
      product_ii <= multiply(dmrs_i, y_i, twin_i);
      product_qq <= multiply(dmrs_q, y_q, twin_q);
      product_iq <= multiply(dmrs_q, y_cross_i, twin_cross_i);
      product_qi <= multiply(dmrs_i, y_cross_q, twin_cross_q);
    end

    // stage 6: complex sum, and the old estimate of the lane
    logic [31:0] old_word;
    assign old_word[15:0] = estimate_word[LANE_WIDTH * lane_copy[2 * a] + 32 * a +: 16];
    assign old_word[31:16] = estimate_word[LANE_WIDTH * lane_copy[2 * a + 1] + 32 * a + 16 +: 16];

    assign full_sum_i = 33'(product_ii) - 33'(product_qq);
    assign full_sum_q = 33'(product_iq) + 33'(product_qi);

    always_ff @(posedge dmrs_gclk_pipe) begin
      sum_i <= full_sum_i[32:14];
      sum_q <= full_sum_q[32:14];
      if (!early_symbol[6][0] && early_fresh_hop[6]) begin
        h0_i7 <= 16'sd0;
        h0_q7 <= 16'sd0;
      end else begin
        h0_i7 <= old_word[15:0];
        h0_q7 <= old_word[31:16];
      end
    end

    // stage 7: LS rounding by 15
    logic signed [19:0] rounded_i;
    logic signed [19:0] rounded_q;
    assign rounded_i = (20'(sum_i) + 20'sd1) >>> 1;
    assign rounded_q = (20'(sum_q) + 20'sd1) >>> 1;

    always_ff @(posedge dmrs_gclk_pipe) begin
      ls_i <= saturate16(24'(rounded_i));
      ls_q <= saturate16(24'(rounded_q));
      h0_i8 <= h0_i7;
      h0_q8 <= h0_q7;
    end

    // stage 8: rnd(h0, k) on symbol 0, rnd(LS, k + 1)
    logic signed [15:0] h0_shift_i;
    logic signed [15:0] h0_shift_q;
    logic signed [15:0] ls_shift_i;
    logic signed [15:0] ls_shift_q;
    // Each copy of k feeds the low half or one upper quarter of a shift. The LS
    // shifts take k one-hot, so a select bit drives one gate per result bit.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [15:0] h0_shift_i_low;
    logic signed [15:0] h0_shift_i_middle;
    logic signed [15:0] h0_shift_i_high;
    logic signed [15:0] h0_shift_q_low;
    logic signed [15:0] h0_shift_q_middle;
    logic signed [15:0] h0_shift_q_high;
    /* verilator lint_on UNUSEDSIGNAL */

    assign h0_shift_i_low = h0_i8 >>> (k_copy[a][0] - 3'd1);
    assign h0_shift_i_middle = h0_i8 >>> (k_copy[a][2] - 3'd1);
    assign h0_shift_i_high = h0_i8 >>> (k_copy[a][4] - 3'd1);
    assign h0_shift_q_low = h0_q8 >>> (k_copy[a][1] - 3'd1);
    assign h0_shift_q_middle = h0_q8 >>> (k_copy[a][3] - 3'd1);
    assign h0_shift_q_high = h0_q8 >>> (k_copy[a][5] - 3'd1);
    assign h0_shift_i = {h0_shift_i_high[15:12], h0_shift_i_middle[11:8], h0_shift_i_low[7:0]};
    assign h0_shift_q = {h0_shift_q_high[15:12], h0_shift_q_middle[11:8], h0_shift_q_low[7:0]};

    always_comb begin
      ls_shift_i = '0;
      ls_shift_q = '0;
      for (int b = 0; b < 16; b++) begin
        for (int n = 0; n < 8; n++) begin
          ls_shift_i[b] = ls_shift_i[b] | (k_hot_copy[a][0][b / 8][n] & ls_i[(b + n > 15) ? 15 : b + n]);
          ls_shift_q[b] = ls_shift_q[b] | (k_hot_copy[a][1][b / 8][n] & ls_q[(b + n > 15) ? 15 : b + n]);
        end
      end
    end

    always_ff @(posedge dmrs_gclk_pipe) begin
      if (!first_symbol_copy[a][0]) begin
        old_part_i <= 17'sd0;
      end else if (k_copy[a][0] == 3'd0) begin
        old_part_i <= 17'(h0_i8);
      end else begin
        old_part_i <= (17'(h0_shift_i) + 17'sd1) >>> 1;
      end
      if (!first_symbol_copy[a][1]) begin
        old_part_q <= 17'sd0;
      end else if (k_copy[a][1] == 3'd0) begin
        old_part_q <= 17'(h0_q8);
      end else begin
        old_part_q <= (17'(h0_shift_q) + 17'sd1) >>> 1;
      end
      new_part_i <= (17'(ls_shift_i) + 17'sd1) >>> 1;
      new_part_q <= (17'(ls_shift_q) + 17'sd1) >>> 1;
      h0_i9 <= h0_i8;
      h0_q9 <= h0_q8;
    end

    // stage 9: h0 - rnd(h0, k) + rnd(LS, k + 1)
    always_ff @(posedge dmrs_gclk_pipe) begin
      filtered_i <= saturate16(24'(h0_i9) - 24'(old_part_i) + 24'(new_part_i));
      filtered_q <= saturate16(24'(h0_q9) - 24'(old_part_q) + 24'(new_part_q));
    end

    assign result[32 * a +: 32] = {filtered_q, filtered_i};
  end

  // results wait until their write slot
  logic [LANE_WIDTH-1:0] result_delayed;

  if (RESULT_STAGE > 10) begin : g_result_delay
    always_ff @(posedge dmrs_gclk_pipe) begin
      result_delayed <= result;
    end
  end else begin : g_result_direct
    assign result_delayed = result;
  end

  // write data, one lane at a time
  logic write_now;
  logic [7:0] write_address;

  assign write_now = late_valid[RESULT_STAGE] && (late_lane[RESULT_STAGE] == LAST_LANE);
  assign write_address = (late_hop[RESULT_STAGE] ? 8'd72 : 8'd0) + 8'(late_pos[RESULT_STAGE]);

  for (genvar l = 0; l < LANES_PER_BEAT; l++) begin : g_write_lane
    logic write_gclk;

    clk_gate u_write_gate (
      .clk         (clk),
      .enable      (late_valid[RESULT_STAGE] && (late_lane[RESULT_STAGE] == LANE_BITS'(l))),
      .test_enable (scan_en),
      .gclk        (write_gclk)
    );

    logic [LANE_WIDTH-1:0] write_lane;

    always_ff @(posedge write_gclk) begin
      write_lane <= result_delayed;
    end

    assign est_wdata[LANE_WIDTH * l +: LANE_WIDTH] = write_lane;
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_req <= 1'b0;
      est_we <= 1'b0;
      est_dmrs_kind <= 1'b0;
      est_slot <= 2'd0;
      est_addr <= 8'd0;
    end else begin
      est_req <= write_now || dmrs_read || estimate_read;
      est_we <= write_now;
      est_dmrs_kind <= !write_now && dmrs_read;
      if (write_now) begin
        est_slot <= late_slot[RESULT_STAGE];
        est_addr <= write_address;
      end else if (dmrs_read) begin
        est_slot <= in_slot;
        est_addr <= dmrs_address;
      end else if (estimate_read) begin
        est_slot <= in_slot;
        est_addr <= estimate_address;
      end
    end
  end

  // the grid leaves at most one request per cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_now && (dmrs_read || estimate_read)));
      assert (!(dmrs_read && estimate_read));
    end
  end

  // data symbol lanes leave with their estimates
  logic out_gclk;

  clk_gate u_out_gate (
    .clk         (clk),
    .enable      (early_data[6]),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= early_data[6];
    end
  end

  always_ff @(posedge out_gclk) begin
    out_slot <= early_slot[6];
    out_symbol <= early_symbol[6];
    out_pos <= early_pos[6];
    out_lane <= early_lane[6];
    out_data <= {4{early_y[6]}};
    for (int c = 0; c < 5; c++) begin
      for (int g = 0; g < LANE_GROUPS; g++) begin
        out_h[c][16 * g +: 16] <= estimate_word[LANE_WIDTH * lane_copy[(c + 1) * LANE_GROUPS + g] + 16 * g +: 16];
      end
    end
    out_fresh_acc <= early_fresh_acc[6];
    out_nshift <= early_nshift[6];
  end

  // busy while a lane of the slot is in the pipeline or its write is on the way
  logic [3:0][4:0] busy_count;

  for (genvar s = 0; s < 4; s++) begin : g_busy
    logic arrive;
    assign arrive = in_valid && (in_slot == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_count[s] <= 5'd0;
      end else if (arrive) begin
        busy_count[s] <= 5'(BUSY_CYCLES);
      end else if (busy_count[s] != 5'd0) begin
        busy_count[s] <= busy_count[s] - 5'd1;
      end
    end

    assign busy[s] = arrive || (busy_count[s] != 5'd0);
  end

endmodule
