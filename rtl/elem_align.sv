// Element stream input: tag checks, subframe framing, allocation window and lane split.
//
// Beats are registered at the pins and held in a two-entry skid buffer. The head
// beat is checked against the subframe in progress and then either discarded at
// once or issued to the estimator one lane of LANES antennas per cycle. Issued
// beats follow a fixed grid, a beat every 4 / LANES cycles on data symbols and four
// beats per frame of 9 (LANES = 2) or 16 cycles on DMRS symbols, so that the
// estimate memory schedule downstream never collides even when the stream stalls.
module elem_align #(
  parameter int LANES = 2,
  localparam int LANE_BITS = (LANES == 1) ? 2 : 1,
  localparam int LANE_WIDTH = 32 * LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  elem_valid,
  output logic                  elem_ready,
  input  logic [127:0]          elem_data,
  input  logic [15:0]           elem_tag,

  input  logic [3:0]            slot_take,
  input  logic [3:0][2:0]       slot_nprb,
  input  logic [3:0][2:0]       slot_start0,
  input  logic [3:0][2:0]       slot_start1,
  input  logic [3:0][2:0]       slot_k,
  input  logic [3:0][3:0]       slot_nshift,
  input  logic [3:0][2:0]       slot_fresh,

  output logic                  sf_open,
  output logic                  sf_done,
  output logic                  sf_broken,
  output logic                  sf_damaged,
  output logic [1:0]            sf_slot,
  output logic                  sf_hop,
  output logic                  stream_error,
  output logic                  dropped,

  output logic                  out_valid,
  output logic [1:0]            out_slot,
  output logic                  out_hop,
  output logic [3:0]            out_symbol,
  output logic [6:0]            out_pos,
  output logic [LANE_BITS-1:0]  out_lane,
  output logic [LANE_WIDTH-1:0] out_data,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_fresh_acc,
  output logic                  out_fresh_hop,
  output logic [2:0]            out_k,
  output logic [3:0]            out_nshift
);

  localparam int BEAT_CYCLES = 4 / LANES;
  localparam int FRAME_CYCLES = (LANES == 2) ? 9 : 16;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(BEAT_CYCLES - 1);

  // Wide selects are copied, one copy for each group of 16 bits they steer.
  localparam int DATA_GROUPS = 128 / 16;
  localparam int LANE_GROUPS = LANE_WIDTH / 16;

  // pin registers
  logic         ready_q;
  logic         transfer;
  logic         in_valid_q;
  logic [15:0]  in_tag_q;
  logic [127:0] in_data_q;
  logic         pin_gclk;

  assign elem_ready = ready_q & rst_n;
  assign transfer = elem_valid & elem_ready;

  clk_gate u_pin_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gclk        (pin_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= transfer;
    end
  end

  always_ff @(posedge pin_gclk) begin
    in_tag_q <= elem_tag;
    in_data_q <= elem_data;
  end

  // skid buffer
  logic [1:0][15:0]       entry_tag;
  logic [1:0][127:0]      entry_data;
  logic [1:0]             entry_gclk;
  logic                   write_ptr;
  logic [DATA_GROUPS-1:0] read_copy;
  logic [1:0]             read_tag_copy;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   pop;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid_q && write_ptr == 1'(e)),
      .test_enable (scan_en),
      .gclk        (entry_gclk[e])
    );

    logic [15:0]  tag;
    logic [127:0] data;

    always_ff @(posedge entry_gclk[e]) begin
      tag <= in_tag_q;
      data <= in_data_q;
    end

    assign entry_tag[e] = tag;
    assign entry_data[e] = data;
  end

  assign count_next = count + 2'(in_valid_q) - 2'(pop);

  // Ready assumes that a beat is taken whenever ready is high, so the buffer
  // never overflows with the two beats that can be in flight behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_copy <= '0;
      read_tag_copy <= '0;
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (in_valid_q) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_copy <= ~read_copy;
        read_tag_copy <= ~read_tag_copy;
      end
      count <= count_next;
      ready_q <= (3'(count_next) + 3'(ready_q)) <= 3'd1;
    end
  end

  // head beat
  logic [15:0]  head_tag;
  logic [127:0] head_data;
  logic         head_valid;
  logic         head_hop;
  logic [1:0]   head_slot;
  logic [3:0]   head_symbol;
  logic [6:0]   head_subcarrier;
  logic         head_dmrs;
  logic         head_last;
  logic         malformed;
  logic         opener;
  logic         in_order;

  // the read pointer has a copy for each half of the tag and each 16 data bits
  assign head_tag[7:0] = entry_tag[read_tag_copy[0]][7:0];
  assign head_tag[15:8] = entry_tag[read_tag_copy[1]][15:8];
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_head
    assign head_data[16 * g +: 16] = entry_data[read_copy[g]][16 * g +: 16];
  end
  assign head_valid = (count != 2'd0);
  assign head_hop = head_tag[13];
  assign head_slot = head_tag[12:11];
  assign head_symbol = head_tag[10:7];
  assign head_subcarrier = head_tag[6:0];
  assign head_dmrs = (head_symbol[3:1] == 3'd0);
  assign head_last = (head_symbol == 4'd13) && (head_subcarrier == 7'd71);

  // subframe in progress
  logic         sf_active;
  logic         sf_taken;
  logic [1:0]   sf_slot_q;
  logic         sf_hop_q;
  logic [3:0]   expect_symbol;
  logic [6:0]   expect_subcarrier;
  logic         fresh_acc_q;
  logic         fresh_hop_q;
  logic [2:0]   k_q;
  logic [3:0]   nshift_q;
  logic [2:0]   start_q;
  logic [2:0]   nprb_q;
  logic [6:0]   window_low;
  logic [7:0]   window_high;
  logic         wrote_estimate;
  logic         wrote_numerator;

  assign malformed = (head_tag[15:14] != 2'd0) || (head_subcarrier > 7'd71) || (head_symbol > 4'd13);
  assign opener = !malformed && (head_symbol == 4'd0) && (head_subcarrier == 7'd0);
  assign in_order = sf_active && (head_tag[15:14] == 2'd0) && (head_symbol == expect_symbol) &&
                    (head_subcarrier == expect_subcarrier) && (head_slot == sf_slot_q) &&
                    (head_hop == sf_hop_q);

  // slot configuration of the head beat, used when it opens a subframe
  logic [2:0]   start_select;

  assign start_select = head_hop ? slot_start1[head_slot] : slot_start0[head_slot];

  // issue grid
  logic                 mode_dmrs;
  logic [3:0]           phase;
  logic [LANE_BITS-1:0] data_phase;
  logic [LANE_BITS-1:0] lane_q;
  logic [LANE_BITS-1:0] lane_next;
  logic [LANE_GROUPS-1:0][LANE_BITS-1:0] lane_copy;
  logic                 hold_q;
  logic                 slot_ready;

  always_comb begin
    if (head_dmrs) begin
      if (mode_dmrs) begin
        slot_ready = (phase == 4'(BEAT_CYCLES * 32'(head_subcarrier[1:0])));
      end else begin
        slot_ready = (phase == 4'd0) && (head_subcarrier[1:0] == 2'd0);
      end
    end else begin
      slot_ready = !mode_dmrs && (data_phase == '0);
    end
  end

  // check of the head beat
  logic check;
  logic act_error;
  logic act_break;
  logic act_open;
  logic act_open_drop;
  logic act_keep;
  logic act_drop;
  logic act_discard;
  logic issue;
  logic advance;
  logic close;
  logic last_lane;

  assign check = head_valid && (lane_q == '0) && !hold_q;
  assign act_error = check && (malformed || (sf_active && !opener && !in_order));
  assign act_break = check && opener && sf_active;
  assign act_open = check && opener && !sf_active && slot_take[head_slot] && slot_ready;
  assign act_open_drop = check && opener && !sf_active && !slot_take[head_slot];
  assign act_keep = check && in_order && sf_taken && slot_ready;
  assign act_drop = check && in_order && !sf_taken;
  assign act_discard = check && !malformed && !opener && !sf_active;
  assign issue = act_open || act_keep;
  assign advance = act_open || act_open_drop || act_keep || act_drop;
  assign close = act_error || act_break || ((act_keep || act_drop) && head_last);
  assign last_lane = (lane_q == LAST_LANE);
  assign pop = act_error || act_open_drop || act_drop || act_discard || last_lane;

  // subframe state
  logic       sf_taken_next;
  logic [3:0] expect_symbol_next;
  logic [6:0] expect_subcarrier_next;

  always_comb begin
    sf_taken_next = sf_taken;
    if (act_open || act_open_drop) begin
      sf_taken_next = act_open;
    end else if (close) begin
      sf_taken_next = 1'b0;
    end

    expect_symbol_next = expect_symbol;
    expect_subcarrier_next = expect_subcarrier;
    if (advance) begin
      if (head_subcarrier == 7'd71) begin
        expect_symbol_next = head_symbol + 4'd1;
        expect_subcarrier_next = 7'd0;
      end else begin
        expect_symbol_next = head_symbol;
        expect_subcarrier_next = head_subcarrier + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_active <= 1'b0;
      sf_taken <= 1'b0;
      sf_slot_q <= 2'd0;
      sf_hop_q <= 1'b0;
      expect_symbol <= 4'd0;
      expect_subcarrier <= 7'd0;
      fresh_acc_q <= 1'b0;
      fresh_hop_q <= 1'b0;
      k_q <= 3'd0;
      nshift_q <= 4'd0;
      start_q <= 3'd0;
      nprb_q <= 3'd0;
    end else begin
      if (act_open || act_open_drop) begin
        sf_active <= 1'b1;
      end else if (close) begin
        sf_active <= 1'b0;
      end
      sf_taken <= sf_taken_next;
      expect_symbol <= expect_symbol_next;
      expect_subcarrier <= expect_subcarrier_next;
      if (act_open || act_open_drop) begin
        sf_slot_q <= head_slot;
        sf_hop_q <= head_hop;
        fresh_acc_q <= slot_fresh[head_slot][0];
        fresh_hop_q <= slot_fresh[head_slot][32'(head_hop) + 1];
        k_q <= slot_k[head_slot];
        nshift_q <= slot_nshift[head_slot];
        start_q <= start_select;
        nprb_q <= slot_nprb[head_slot];
      end
    end
  end

  // The window is ready two cycles after the open, in time for the next beat.
  always_ff @(posedge clk) begin
    window_low <= 7'(start_q) * 7'd12;
    window_high <= (8'(start_q) + 8'(nprb_q)) * 8'd12;
  end

  // Grid: DMRS beats at their own place in a frame that runs free, across data
  // symbols too, and data beats at phase 0 of a 4 / LANES cycle count that starts
  // when the subframe's last DMRS frame ends. A subframe opens only at frame cycle
  // 0, because the writes of the last frame's beats are still on their way in the
  // next frame, in the cycles that the frame leaves free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_dmrs <= 1'b1;
      phase <= 4'd0;
      data_phase <= '0;
      lane_q <= '0;
      lane_copy <= '0;
      hold_q <= 1'b0;
    end else begin
      if (phase == 4'(FRAME_CYCLES - 1)) begin
        phase <= 4'd0;
      end else begin
        phase <= phase + 4'd1;
      end

      if (mode_dmrs) begin
        data_phase <= '0;
        if (phase == 4'(FRAME_CYCLES - 1)) begin
          mode_dmrs <= !(sf_taken_next && (expect_symbol_next[3:1] != 3'd0));
        end
      end else begin
        data_phase <= data_phase + LANE_BITS'(1);
        if (act_open) begin
          mode_dmrs <= 1'b1;
        end
      end

      lane_q <= lane_next;
      lane_copy <= {LANE_GROUPS{lane_next}};

      // A new check waits a cycle after a break or error, so that the slot state sees the event first.
      hold_q <= act_error || act_break;
    end
  end

  always_comb begin
    if (issue) begin
      lane_next = LANE_BITS'(1);
    end else if (last_lane) begin
      lane_next = '0;
    end else if (lane_q != '0) begin
      lane_next = lane_q + LANE_BITS'(1);
    end else begin
      lane_next = '0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_open <= 1'b0;
      sf_done <= 1'b0;
      sf_broken <= 1'b0;
      sf_damaged <= 1'b0;
      sf_slot <= 2'd0;
      sf_hop <= 1'b0;
      stream_error <= 1'b0;
      dropped <= 1'b0;
    end else begin
      sf_open <= act_open;
      sf_done <= act_keep && head_last;
      sf_broken <= (act_error || act_break) && sf_taken;
      sf_damaged <= (act_error || act_break) && sf_taken &&
                    ((wrote_estimate && !fresh_hop_q) || (wrote_numerator && !fresh_acc_q));
      sf_slot <= act_open ? head_slot : sf_slot_q;
      sf_hop <= act_open ? head_hop : sf_hop_q;
      stream_error <= act_error;
      dropped <= act_open_drop || act_drop;
    end
  end

  // lanes out
  logic                  in_window;
  logic [6:0]            position;

  assign in_window = act_open ? (start_select == 3'd0) :
                     ((head_subcarrier >= window_low) && (8'(head_subcarrier) < window_high));
  assign position = act_open ? 7'd0 : (head_subcarrier - window_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (issue) begin
      out_valid <= in_window;
    end else if (lane_q == '0) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      out_slot <= head_slot;
      out_hop <= head_hop;
      out_symbol <= head_symbol;
      out_pos <= position;
      out_first <= opener;
      out_last <= head_last;
      out_fresh_acc <= act_open ? slot_fresh[head_slot][0] : fresh_acc_q;
      out_fresh_hop <= act_open ? slot_fresh[head_slot][32'(head_hop) + 1] : fresh_hop_q;
      out_k <= act_open ? slot_k[head_slot] : k_q;
      out_nshift <= act_open ? slot_nshift[head_slot] : nshift_q;
    end
    // lane_q is zero whenever a beat issues
    if (issue || lane_q != '0) begin
      out_lane <= lane_q;
      for (int g = 0; g < LANE_GROUPS; g++) begin
        out_data[16 * g +: 16] <= head_data[32'(lane_copy[g]) * LANE_WIDTH + 16 * g +: 16];
      end
    end
  end

  // writes of the subframe so far
  // An estimate word is written for every DMRS beat in the window, a numerator
  // word only once the fourth position of its group issues.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrote_estimate <= 1'b0;
      wrote_numerator <= 1'b0;
    end else if (act_open) begin
      wrote_estimate <= in_window;
      wrote_numerator <= 1'b0;
    end else if (issue && in_window) begin
      if (head_dmrs) begin
        wrote_estimate <= 1'b1;
      end else if (head_subcarrier[1:0] == 2'd3) begin
        wrote_numerator <= 1'b1;
      end
    end
  end

endmodule
