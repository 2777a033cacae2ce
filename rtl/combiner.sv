// Combiner: conj(h) y summed over the antennas, and |h|^2 in data symbol 0, both
// rounded by the slot's numerator shift and accumulated into the numerator memory.
//
// The lanes of a beat are summed into one element, which is rounded and placed in
// its lane of a four-position word. The old word is read when the group's fourth
// position arrives and the sum is written back once that position is rounded, so
// a group that a broken subframe leaves short is never written. With fresh
// accumulators the word is written without the read.
module combiner #(
  parameter int LANES = 2,
  localparam int LANE_BITS = (LANES == 1) ? 2 : 1,
  localparam int LANE_WIDTH = 32 * LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [1:0]            in_slot,
  input  logic [3:0]            in_symbol,
  input  logic [6:0]            in_pos,
  input  logic [LANE_BITS-1:0]  in_lane,
  input  logic [3:0][LANE_WIDTH-1:0] in_data,
  input  logic [4:0][LANE_WIDTH-1:0] in_h,
  input  logic                  in_fresh_acc,
  input  logic [3:0]            in_nshift,

  output logic                  num_req,
  output logic                  num_we,
  output logic [1:0]            num_slot,
  output logic [7:0]            num_addr,
  output logic [127:0]          num_wdata,
  input  logic [3:0][127:0]     num_rdata,

  output logic [3:0]            busy
);

  localparam int LANES_PER_BEAT = 4 / LANES;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES_PER_BEAT - 1);

  // Last write: the denominator word goes on the bus six cycles after the last
  // lane of its group arrives and is in the memory a cycle later.
  localparam int BUSY_CYCLES = 9;

  // pipeline tokens: stage n holds a lane n cycles after it arrived
  logic [5:1]                valid;
  logic [5:1][1:0]           slot;
  logic [5:1][3:0]           symbol;
  logic [5:1][6:0]           pos;
  logic [5:1][LANE_BITS-1:0] lane;
  logic [5:1]                fresh;
  logic [2:1][3:0]           nshift;
  logic                      pipe_gclk;

  clk_gate u_pipe_gate (
    .clk         (clk),
    .enable      (in_valid || (valid[4:1] != '0)),
    .test_enable (scan_en),
    .gclk        (pipe_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], in_valid};
    end
  end

  always_ff @(posedge pipe_gclk) begin
    slot <= {slot[4:1], in_slot};
    symbol <= {symbol[4:1], in_symbol};
    pos <= {pos[4:1], in_pos};
    lane <= {lane[4:1], in_lane};
    fresh <= {fresh[4:1], in_fresh_acc};
    nshift <= {nshift[1], in_nshift};
  end

  // Denominators are formed in data symbol 0 only, so their bank is gated apart.
  logic denominator_gclk;

  clk_gate u_denominator_gate (
    .clk         (clk),
    .enable      ((in_valid && in_symbol == 4'd2) || (valid[1] && symbol[1] == 4'd2) ||
                  (valid[2] && symbol[2] == 4'd2) || (valid[3] && symbol[3] == 4'd2)),
    .test_enable (scan_en),
    .gclk        (denominator_gclk)
  );

  // stage 1: products of every antenna of the lane
  // Samples and estimates come in copies: copies 0 and 1 for the direct
  // products, 2 and 3 for the cross products and copy 4 of the estimates for
  // the squares.
  logic [LANES-1:0][1:0][31:0] numerator_product;
  logic [LANES-1:0][1:0][31:0] numerator_product_cross;
  logic [LANES-1:0][1:0][31:0] square;

  // Each product is split into four byte products, a low byte unsigned and a
  // high byte signed, and each operand comes in two copies, one for each byte
  // of the other, so that an operand bit drives one quarter of the partial
  // products. The sum is exact, since the product fits in 32 bits.
  function automatic logic [31:0] multiply(input logic [1:0][15:0] h, input logic [1:0][15:0] y);
    logic [31:0] low_low;
    logic [31:0] low_high;
    logic [31:0] high_low;
    logic [31:0] high_high;
    low_low = 32'({8'd0, h[0][7:0]} * {8'd0, y[0][7:0]});
    low_high = 32'(signed'({1'b0, h[1][7:0]}) * signed'(y[0][15:8]));
    high_low = 32'(signed'(h[0][15:8]) * signed'({1'b0, y[1][7:0]}));
    high_high = 32'(signed'(h[1][15:8]) * signed'(y[1][15:8]));
    return low_low + (low_high << 8) + (high_low << 8) + (high_high << 16);
  endfunction

  for (genvar a = 0; a < LANES; a++) begin : g_antenna
    logic [4:0][15:0]   h_i;
    logic [4:0][15:0]   h_q;
    logic [3:0][15:0]   y_i;
    logic [3:0][15:0]   y_q;

    for (genvar c = 0; c < 5; c++) begin : g_h_copy
      assign h_i[c] = in_h[c][32 * a +: 16];
      assign h_q[c] = in_h[c][32 * a + 16 +: 16];
    end
    for (genvar c = 0; c < 4; c++) begin : g_y_copy
      assign y_i[c] = in_data[c][32 * a +: 16];
      assign y_q[c] = in_data[c][32 * a + 16 +: 16];
    end

    always_ff @(posedge pipe_gclk) begin
      numerator_product[a][0] <= multiply(h_i[1:0], y_i[1:0]);
      numerator_product[a][1] <= multiply(h_q[1:0], y_q[1:0]);
      numerator_product_cross[a][0] <= multiply(h_i[3:2], y_q[3:2]);
      numerator_product_cross[a][1] <= multiply(h_q[3:2], y_i[3:2]);
    end

    always_ff @(posedge denominator_gclk) begin
      square[a][0] <= signed'(h_i[4]) * signed'(h_i[4]);
      square[a][1] <= signed'(h_q[4]) * signed'(h_q[4]);
    end
  end

  // stage 2: sums over the antennas of the lane
  logic signed [34:0] lane_sum_i;
  logic signed [34:0] lane_sum_q;
  logic [33:0]        lane_sum_d;

  always_comb begin
    lane_sum_i = '0;
    lane_sum_q = '0;
    lane_sum_d = '0;
    for (int a = 0; a < LANES; a++) begin
      lane_sum_i = lane_sum_i + 35'(signed'(numerator_product[a][0])) +
                   35'(signed'(numerator_product[a][1]));
      lane_sum_q = lane_sum_q + 35'(signed'(numerator_product_cross[a][0])) -
                   35'(signed'(numerator_product_cross[a][1]));
      lane_sum_d = lane_sum_d + 34'(square[a][0]) + 34'(square[a][1]);
    end
  end

  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic [33:0]        sum_d;

  always_ff @(posedge pipe_gclk) begin
    sum_i <= lane_sum_i;
    sum_q <= lane_sum_q;
  end

  always_ff @(posedge denominator_gclk) begin
    sum_d <= lane_sum_d;
  end

  // The lane and shift selects of stages 3 and 4 are copied, one copy for each
  // half of a sum they steer or quarter of a shift result. The denominator shifts in two one-hot steps, by 4
  // times the upper bits and then by the lower bits, with one copy of each select
  // for each quarter of the result. A binary select would reach the whole width
  // of its first shift step, and a single one-hot step loads every sum bit 16 times.
  logic [5:0][LANE_BITS-1:0] lane_copy;
  logic [7:0][3:0]           nshift_copy;
  logic [3:0][3:0]           nshift_coarse_copy;
  logic [3:0][3:0]           nshift_fine_copy;

  always_ff @(posedge pipe_gclk) begin
    lane_copy <= {6{lane[1]}};
    nshift_copy <= {8{nshift[2]}};
    nshift_coarse_copy <= {4{4'd1 << nshift[2][3:2]}};
    nshift_fine_copy <= {4{4'd1 << nshift[2][1:0]}};
  end

  // stage 3: sums over the lanes of the beat
  logic signed [34:0] total_i;
  logic signed [34:0] total_q;
  logic [33:0]        total_d;
  logic [34:0]        keep_i;
  logic [34:0]        keep_q;
  logic [33:0]        keep_d;

  assign keep_i = {{17{lane_copy[1] != '0}}, {18{lane_copy[0] != '0}}};
  assign keep_q = {{17{lane_copy[3] != '0}}, {18{lane_copy[2] != '0}}};
  assign keep_d = {{17{lane_copy[5] != '0}}, {17{lane_copy[4] != '0}}};

  always_ff @(posedge pipe_gclk) begin
    total_i <= signed'(total_i & keep_i) + sum_i;
    total_q <= signed'(total_q & keep_q) + sum_q;
  end

  always_ff @(posedge denominator_gclk) begin
    total_d <= (total_d & keep_d) + sum_d;
  end

  // stage 4: shift to one bit above the rounding point
  logic signed [19:0] shifted_i;
  logic signed [19:0] shifted_q;
  logic [33:0]        shifted_d;
  logic [33:0]        shifted_d_coarse;
  logic [33:0]        shifted_d_next;
  // each copy of the shift feeds one quarter of the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][34:0]   shifted_i_part;
  logic [3:0][34:0]   shifted_q_part;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 4; p++) begin : g_shift_part
    assign shifted_i_part[p] = total_i >>> (15 + 32'(nshift_copy[p]));
    assign shifted_q_part[p] = total_q >>> (15 + 32'(nshift_copy[4 + p]));
  end

  always_comb begin
    shifted_d_coarse = '0;
    shifted_d_next = '0;
    for (int b = 0; b < 34; b++) begin
      for (int n = 0; n < 4; n++) begin
        if (b + 4 * n < 34) begin
          shifted_d_coarse[b] = shifted_d_coarse[b] | (nshift_coarse_copy[b / 9][n] & total_d[b + 4 * n]);
        end
      end
    end
    for (int b = 0; b < 34; b++) begin
      for (int n = 0; n < 4; n++) begin
        if (b + n < 34) begin
          shifted_d_next[b] = shifted_d_next[b] | (nshift_fine_copy[b / 9][n] & shifted_d_coarse[b + n]);
        end
      end
    end
  end

  always_ff @(posedge pipe_gclk) begin
    shifted_i <= {shifted_i_part[3][19:15], shifted_i_part[2][14:10], shifted_i_part[1][9:5], shifted_i_part[0][4:0]};
    shifted_q <= {shifted_q_part[3][19:15], shifted_q_part[2][14:10], shifted_q_part[1][9:5], shifted_q_part[0][4:0]};
  end

  always_ff @(posedge denominator_gclk) begin
    shifted_d <= shifted_d_next;
  end

  // stage 5: round half up and saturate, into the lane of the group word
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;
  logic [33:0]        rounded_d;
  logic [15:0]        element_i;
  logic [15:0]        element_q;
  logic [31:0]        element_d;

  assign rounded_i = (21'(shifted_i) + 21'sd1) >>> 1;
  assign rounded_q = (21'(shifted_q) + 21'sd1) >>> 1;
  assign rounded_d = (shifted_d + 34'd1) >> 1;

  always_comb begin
    if (rounded_i > 21'sd32767) begin
      element_i = 16'h7fff;
    end else if (rounded_i < -21'sd32768) begin
      element_i = 16'h8000;
    end else begin
      element_i = rounded_i[15:0];
    end

    if (rounded_q > 21'sd32767) begin
      element_q = 16'h7fff;
    end else if (rounded_q < -21'sd32768) begin
      element_q = 16'h8000;
    end else begin
      element_q = rounded_q[15:0];
    end

    if (rounded_d[33:32] != 2'd0) begin
      element_d = 32'hffff_ffff;
    end else begin
      element_d = rounded_d[31:0];
    end
  end

  logic element_ready;
  assign element_ready = valid[4] && (lane[4] == LAST_LANE);

  logic [3:0][31:0] group_numerator;
  logic [3:0][31:0] group_denominator;

  for (genvar p = 0; p < 4; p++) begin : g_group
    logic group_gclk;
    logic group_denominator_gclk;

    clk_gate u_group_gate (
      .clk         (clk),
      .enable      (element_ready && pos[4][1:0] == 2'(p)),
      .test_enable (scan_en),
      .gclk        (group_gclk)
    );

    clk_gate u_group_denominator_gate (
      .clk         (clk),
      .enable      (element_ready && pos[4][1:0] == 2'(p) && symbol[4] == 4'd2),
      .test_enable (scan_en),
      .gclk        (group_denominator_gclk)
    );

    logic [31:0] numerator_lane;
    logic [31:0] denominator_lane;

    always_ff @(posedge group_gclk) begin
      numerator_lane <= {element_q, element_i};
    end

    always_ff @(posedge group_denominator_gclk) begin
      denominator_lane <= element_d;
    end

    assign group_numerator[p] = numerator_lane;
    assign group_denominator[p] = denominator_lane;
  end

  // group completion: stage 5 holds the fourth position of a group
  logic       group_done;
  logic       group_first_symbol;
  logic [7:0] numerator_address;
  logic [7:0] denominator_address;

  assign group_done = valid[5] && (lane[5] == LAST_LANE) && (pos[5][1:0] == 2'd3);
  assign group_first_symbol = (symbol[5] == 4'd2);
  assign numerator_address = 8'(symbol[5] - 4'd2) * 8'd18 + 8'(pos[5][6:2]);

  // Reads: the numerator word with lane 0 of the fourth position, the denominator
  // word with lane 1, so that both return before the sums need them.
  logic in_group_end;
  logic numerator_read;
  logic denominator_read;

  assign in_group_end = in_valid && (in_pos[1:0] == 2'd3) && !in_fresh_acc;
  assign numerator_read = in_group_end && (in_lane == '0);
  assign denominator_read = in_group_end && (in_lane == LANE_BITS'(1)) && (in_symbol == 4'd2);

  // read tracking: stage n holds the read that went on the bus n cycles ago
  logic            num_denominator_kind;
  logic [3:1]      track_numerator;
  logic [3:1]      track_denominator;
  logic [2:1][1:0] track_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_numerator <= '0;
      track_denominator <= '0;
    end else begin
      track_numerator <= {track_numerator[2:1], num_req && !num_we && !num_denominator_kind};
      track_denominator <= {track_denominator[2:1], num_req && !num_we && num_denominator_kind};
    end
  end

  always_ff @(posedge clk) begin
    track_slot <= {track_slot[1], num_slot};
  end

  logic [127:0] read_word;
  logic [127:0] old_numerator;
  logic [127:0] old_denominator;
  logic         old_numerator_gclk;
  logic         old_denominator_gclk;

  // The slot select of the read data is copied, one copy for each group of 16 bits.
  logic [7:0][1:0] track_slot_copy;

  always_ff @(posedge clk) begin
    track_slot_copy <= {8{track_slot[2]}};
  end

  for (genvar g = 0; g < 8; g++) begin : g_read_word
    assign read_word[16 * g +: 16] = num_rdata[track_slot_copy[g]][16 * g +: 16];
  end

  clk_gate u_old_numerator_gate (
    .clk         (clk),
    .enable      (track_numerator[3]),
    .test_enable (scan_en),
    .gclk        (old_numerator_gclk)
  );

  clk_gate u_old_denominator_gate (
    .clk         (clk),
    .enable      (track_denominator[3]),
    .test_enable (scan_en),
    .gclk        (old_denominator_gclk)
  );

  always_ff @(posedge old_numerator_gclk) begin
    old_numerator <= read_word;
  end

  always_ff @(posedge old_denominator_gclk) begin
    old_denominator <= read_word;
  end

  // stage 6: numerator sums; stage 7: denominator sums
  logic       denominator_pending;
  logic [1:0] denominator_slot;
  logic [7:0] denominator_word;

  logic [127:0] new_numerator;
  logic [127:0] new_denominator;

  // The fresh and write selects of stages 5 and 6 are copied, one copy for each
  // group of 16 bits, and the write data select one for each byte.
  logic [7:0] fresh_copy;
  logic [7:0] denominator_fresh_copy;
  logic [15:0] pending_copy;

  always_ff @(posedge pipe_gclk) begin
    fresh_copy <= {8{fresh[4]}};
  end

  for (genvar p = 0; p < 4; p++) begin : g_accumulate
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [16:0] total;
      logic signed [15:0] old_value;
      logic signed [15:0] add_value;
      assign old_value = old_numerator[32 * p + 16 * part +: 16];
      assign add_value = group_numerator[p][16 * part +: 16];
      assign total = 17'(old_value) + 17'(add_value);
      always_comb begin
        if (fresh_copy[2 * p + part]) begin
          new_numerator[32 * p + 16 * part +: 16] = add_value;
        end else if (total > 17'sd32767) begin
          new_numerator[32 * p + 16 * part +: 16] = 16'h7fff;
        end else if (total < -17'sd32768) begin
          new_numerator[32 * p + 16 * part +: 16] = 16'h8000;
        end else begin
          new_numerator[32 * p + 16 * part +: 16] = total[15:0];
        end
      end
    end

    logic [32:0] denominator_total;
    assign denominator_total = 33'(old_denominator[32 * p +: 32]) + 33'(group_denominator[p]);
    for (genvar part = 0; part < 2; part++) begin : g_half
      always_comb begin
        if (denominator_fresh_copy[2 * p + part]) begin
          new_denominator[32 * p + 16 * part +: 16] = group_denominator[p][16 * part +: 16];
        end else if (denominator_total[32]) begin
          new_denominator[32 * p + 16 * part +: 16] = 16'hffff;
        end else begin
          new_denominator[32 * p + 16 * part +: 16] = denominator_total[16 * part +: 16];
        end
      end
    end
  end

  // the denominator write follows the numerator write by a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      denominator_pending <= 1'b0;
    end else begin
      denominator_pending <= group_done && group_first_symbol;
    end
  end

  always_ff @(posedge clk) begin
    pending_copy <= {16{group_done && group_first_symbol}};
    if (group_done) begin
      denominator_fresh_copy <= {8{fresh[5]}};
      denominator_slot <= slot[5];
      denominator_word <= 8'd216 + 8'(pos[5][6:2]);
    end
  end

  assign denominator_address = denominator_word;

  // request register
  logic write_gclk;

  clk_gate u_write_gate (
    .clk         (clk),
    .enable      (group_done || denominator_pending),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    for (int g = 0; g < 16; g++) begin
      num_wdata[8 * g +: 8] <= pending_copy[g] ? new_denominator[8 * g +: 8] : new_numerator[8 * g +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      num_req <= 1'b0;
      num_we <= 1'b0;
      num_denominator_kind <= 1'b0;
      num_slot <= 2'd0;
      num_addr <= 8'd0;
    end else begin
      num_req <= group_done || denominator_pending || numerator_read || denominator_read;
      num_we <= group_done || denominator_pending;
      num_denominator_kind <= denominator_read;
      if (denominator_pending) begin
        num_slot <= denominator_slot;
        num_addr <= denominator_address;
      end else if (group_done) begin
        num_slot <= slot[5];
        num_addr <= numerator_address;
      end else if (numerator_read) begin
        num_slot <= in_slot;
        num_addr <= 8'(in_symbol - 4'd2) * 8'd18 + 8'(in_pos[6:2]);
      end else if (denominator_read) begin
        num_slot <= in_slot;
        num_addr <= 8'd216 + 8'(in_pos[6:2]);
      end
    end
  end

  // the schedule leaves at most one request per cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((group_done || denominator_pending) && (numerator_read || denominator_read)));
      assert (!(group_done && denominator_pending));
    end
  end

  // busy while a lane of the slot is in the pipeline or its writes are on the way
  logic [3:0][3:0] busy_count;

  for (genvar s = 0; s < 4; s++) begin : g_busy
    logic arrive;
    assign arrive = in_valid && (in_slot == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_count[s] <= 4'd0;
      end else if (arrive) begin
        busy_count[s] <= 4'(BUSY_CYCLES);
      end else if (busy_count[s] != 4'd0) begin
        busy_count[s] <= busy_count[s] - 4'd1;
      end
    end

    assign busy[s] = arrive || (busy_count[s] != 4'd0);
  end

endmodule
