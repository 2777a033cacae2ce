// Drain of one slot: numerator reads, normalization, IDFT, demapping and the LLR port
module drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [14:0]       drain_start,
  input  logic [1:0]        drain_slot,
  input  logic [1:0][2:0]   drain_nprb,
  input  logic              drain_qam16,
  input  logic [31:0]       drain_noise,
  input  logic [15:0]       drain_threshold,
  input  logic [1:0][3:0]   drain_llr_shift,
  output logic              drain_done,
  output logic              num_req,
  output logic [1:0]        num_slot,
  output logic [7:0]        num_addr,
  input  logic [3:0][127:0] num_rdata,
  output logic              llr_valid,
  output logic [39:0]       llr_data
);

  // Symbol d is read in M cycles from E + 2 + dM, a numerator word and its
  // denominator word in the first two cycles of every four. Each element then
  // passes the reciprocal, the normalizing multiply, the IDFT and the
  // demapper at one per cycle. The pipeline takes 2M + 36 cycles from a
  // symbol's first read to its last LLR, and a delay line of 144 - 2M
  // entries brings every allocation size to 180. The delay line lives in the
  // first-stage rows of the IDFT that the allocation leaves idle.
  localparam int SLOT_COPIES = 16;
  localparam int ELEMENT_DEPTH = 16;
  localparam int ADVANCE_COPIES = 5;

  // copies of the start pulse, one for each group of about 16 loads
  localparam int START_RUN = 0;
  localparam int START_PAIR = 1;
  localparam int START_COUNT = 2;
  localparam int START_BASE = 3;
  localparam int START_REQUEST = 4;
  localparam int START_WAIT = 5;
  localparam int START_PLACE = 6;
  localparam int START_POSITION = 7;
  localparam int START_IDFT = 8;
  localparam int START_DEMAP = 14;

  // run state and the datapath clock
  logic run;
  logic run_clk;
  logic port_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (drain_start[START_RUN]) begin
      run <= 1'b1;
    end else if (port_finish) begin
      run <= 1'b0;
    end
  end

  clk_gate u_run_gate (
    .clk         (clk),
    .enable      (run || drain_start[START_RUN]),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  // configuration, one copy per region, in a bank clocked only at the start
  logic                config_clk;
  logic [2:0]          nprb;
  logic [7:0]          read_size;
  logic [3:0]          slot_hot [SLOT_COPIES];
  logic [31:0]         noise;
  logic [2:0]          port_nprb;
  logic [1:0]          port_slot;
  logic                port_qam16;
  logic                delay_none;

  assign nprb = drain_nprb[0];

  clk_gate u_config_gate (
    .clk         (clk),
    .enable      (drain_start[START_RUN]),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    read_size <= 8'(nprb) * 8'd12;
    for (int c = 0; c < SLOT_COPIES; c++) begin
      slot_hot[c] <= 4'b0001 << drain_slot;
    end
    noise <= drain_noise;
    port_nprb <= nprb;
    port_slot <= drain_slot;
    port_qam16 <= drain_qam16;
    delay_none <= nprb == 3'd6;
  end

  // read sequencer
  logic       reading;
  logic [6:0] read_element;
  logic [4:0] read_group;
  logic [7:0] read_base;
  logic [3:0] read_symbol;
  logic       read_is_num;
  logic       read_is_den;
  logic       element_start;
  logic [1:0] read_element_lane;
  logic       symbol_end;

  assign symbol_end = 8'(read_element) == read_size - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_element <= 7'd0;
      read_group <= 5'd0;
    end else if (drain_start[START_COUNT]) begin
      reading <= 1'b1;
      read_element <= 7'd0;
      read_group <= 5'd0;
    end else if (reading) begin
      if (symbol_end) begin
        read_element <= 7'd0;
        read_group <= 5'd0;
        if (read_symbol == 4'd11) begin
          reading <= 1'b0;
        end
      end else begin
        read_element <= read_element + 7'd1;
        if (read_element[1:0] == 2'd3) begin
          read_group <= read_group + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_base <= 8'd0;
      read_symbol <= 4'd0;
      num_slot <= 2'd0;
    end else if (drain_start[START_BASE]) begin
      read_base <= 8'd0;
      read_symbol <= 4'd0;
      num_slot <= drain_slot;
    end else if (reading && symbol_end) begin
      read_base <= read_base + 8'd18;
      read_symbol <= read_symbol + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      num_req <= 1'b0;
      num_addr <= 8'd0;
      read_is_num <= 1'b0;
      read_is_den <= 1'b0;
      element_start <= 1'b0;
      read_element_lane <= 2'd0;
    end else if (!drain_start[START_REQUEST]) begin
      num_req <= reading && !read_element[1];
      num_addr <= read_element[0] ? 8'd216 + 8'(read_group) : read_base + 8'(read_group);
      read_is_num <= reading && read_element[1:0] == 2'd0;
      read_is_den <= reading && read_element[1:0] == 2'd1;
      element_start <= reading;
      read_element_lane <= read_element[1:0];
    end
  end

  // read data returns three cycles after the request
  logic [2:0] return_num;
  logic [2:0] return_den;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_num <= '0;
      return_den <= '0;
    end else begin
      return_num <= {return_num[1:0], read_is_num};
      return_den <= {return_den[1:0], read_is_den};
    end
  end

  // slot select into the numerator and denominator word registers
  logic [127:0] selected;
  logic         num_word_clk;
  logic         den_word_clk;
  logic [127:0] num_word;
  logic [127:0] den_word;

  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      selected[bit_index] = |(slot_hot[bit_index / 8] & {num_rdata[3][bit_index], num_rdata[2][bit_index],
                                                          num_rdata[1][bit_index], num_rdata[0][bit_index]});
    end
  end

  clk_gate u_num_word_gate (
    .clk         (clk),
    .enable      (return_num[2]),
    .test_enable (scan_en),
    .gclk        (num_word_clk)
  );

  clk_gate u_den_word_gate (
    .clk         (clk),
    .enable      (return_den[2]),
    .test_enable (scan_en),
    .gclk        (den_word_clk)
  );

  always_ff @(posedge num_word_clk) begin
    num_word <= selected;
  end

  always_ff @(posedge den_word_clk) begin
    den_word <= selected;
  end

  // element pipeline: element p of a symbol is at stage k in cycle t0 + p + k
  logic [ELEMENT_DEPTH-1:1] element_valid;
  logic [1:0]               element_lane [1:5];
  logic [3:0]               num_lane [4];
  logic [3:0]               den_lane [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= '0;
      for (int k = 1; k <= 5; k++) begin
        element_lane[k] <= 2'd0;
      end
      for (int c = 0; c < 4; c++) begin
        num_lane[c] <= 4'b0000;
        den_lane[c] <= 4'b0000;
      end
    end else begin
      element_valid <= {element_valid[ELEMENT_DEPTH-2:1], element_start};
      element_lane[1] <= read_element_lane;
      for (int k = 2; k <= 5; k++) begin
        element_lane[k] <= element_lane[k-1];
      end
      for (int c = 0; c < 4; c++) begin
        num_lane[c] <= 4'b0001 << element_lane[3];
        den_lane[c] <= 4'b0001 << element_lane[4];
      end
    end
  end

  // twiddle advance, one copy per IDFT row
  logic [ADVANCE_COPIES-1:0] advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= '0;
    end else begin
      advance <= {ADVANCE_COPIES{element_valid[12]}};
    end
  end

  // numerator lane, delayed to meet its reciprocal; odd stages hold the
  // complement, so the inverting flops need no inverters between them
  logic [31:0] num_pick;
  logic [31:0] num_delay [8];

  always_comb begin
    num_pick = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 4; c++) begin
        if (num_lane[c][lane]) begin
          num_pick[8*c +: 8] = num_pick[8*c +: 8] | num_word[32*lane+8*c +: 8];
        end
      end
    end
  end

  always_ff @(posedge run_clk) begin
    num_delay[0] <= num_pick;
    for (int k = 1; k < 8; k++) begin
      num_delay[k] <= ~num_delay[k-1];
    end
  end

  // denominator lane and reciprocal
  logic [31:0]      den_pick;
  logic [1:0][15:0] reciprocal;
  logic [4:0]       exponent;

  always_comb begin
    den_pick = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 4; c++) begin
        if (den_lane[c][lane]) begin
          den_pick[8*c +: 8] = den_pick[8*c +: 8] | den_word[32*lane+8*c +: 8];
        end
      end
    end
  end

  recip u_recip (
    .clk   (run_clk),
    .den   (den_pick),
    .noise (noise),
    .r     (reciprocal),
    .e     (exponent)
  );

  // normalizing multiply
  logic [20:0][15:0] x_i;
  logic [20:0][15:0] x_q;

  normalize #(
    .COPIES (21)
  ) u_normalize (
    .clk   (run_clk),
    .num_i (signed'(~num_delay[7][15:0])),
    .num_q (signed'(~num_delay[7][31:16])),
    .r     (reciprocal),
    .e     (exponent),
    .x_i   (x_i),
    .x_q   (x_q)
  );

  // IDFT, with the delay line in its idle rows
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic [23:0]        llr;
  logic [23:0]        llr_held;
  logic [6:0]         pair_phase;
  logic [47:0]        pair_out;

  idft u_idft (
    .clk         (clk),
    .run_clk     (run_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (drain_start[START_DEMAP-1:START_IDFT]),
    .nprb        (drain_nprb[1]),
    .early_valid (advance),
    .x_valid     (element_valid[15]),
    .x_i         (x_i),
    .x_q         (x_q),
    .z_i         (z_i),
    .z_q         (z_q),
    .pair_shift  (run && pair_phase[0]),
    .pair_in     ({llr, llr_held}),
    .pair_out    (pair_out)
  );

  // demapper
  demap u_demap (
    .clk             (run_clk),
    .scan_en         (scan_en),
    .start           (drain_start[START_DEMAP]),
    .start_qam16     (drain_qam16),
    .start_threshold (drain_threshold),
    .start_shift     (drain_llr_shift),
    .z_i             (z_i),
    .z_q             (z_q),
    .llr             (llr)
  );

  // Beats are paired in the delay line. The first beat of a drain leaves the
  // demapper M + 38 cycles after E, an even count, so a pair always starts
  // where the phase counted from E is zero. The phase has one copy for the
  // row clock gates, four for the held beat and two for the output select.
  logic [23:0] delayed;

  always_ff @(posedge clk) begin
    if (!rst_n || drain_start[START_PAIR]) begin
      pair_phase <= {7{drain_start[START_PAIR]}};
    end else begin
      pair_phase <= ~pair_phase;
    end
  end

  always_ff @(posedge run_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!pair_phase[c+1]) begin
        llr_held[6*c +: 6] <= llr[6*c +: 6];
      end
    end
  end

  always_comb begin
    if (delay_none) begin
      delayed = llr;
    end else begin
      delayed[11:0] = pair_phase[5] ? pair_out[35:24] : pair_out[11:0];
      delayed[23:12] = pair_phase[6] ? pair_out[47:36] : pair_out[23:12];
    end
  end

  // LLR port: the first beat is on the port in cycle E + 183 - M
  logic [7:0] port_wait;
  logic       port_waiting;
  logic       port_emitting;
  logic       port_load;
  logic       port_first;
  logic       port_last;
  logic [3:0] port_symbol;
  logic [2:0] port_column;
  logic [3:0] port_row;
  logic [6:0] port_position;
  logic       llr_valid_reg;

  assign port_load = (port_waiting && port_wait == 8'd0) || port_emitting;
  assign port_last = port_symbol == 4'd11 && port_column == port_nprb - 3'd1 && port_row == 4'd11;
  assign port_finish = port_load && port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_wait <= 8'd0;
      port_waiting <= 1'b0;
      port_emitting <= 1'b0;
      port_first <= 1'b0;
    end else if (drain_start[START_WAIT]) begin
      port_wait <= 8'd181 - 8'(nprb) * 8'd12;
      port_waiting <= 1'b1;
      port_emitting <= 1'b0;
      port_first <= 1'b1;
    end else begin
      if (port_waiting) begin
        port_wait <= port_wait - 8'd1;
        if (port_wait == 8'd0) begin
          port_waiting <= 1'b0;
          port_emitting <= 1'b1;
        end
      end
      if (port_load) begin
        port_first <= 1'b0;
        if (port_last) begin
          port_emitting <= 1'b0;
        end
      end
    end
  end

  // place of the beat in the drain: symbol, IDFT column and row
  logic column_end;

  assign column_end = port_column == port_nprb - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_symbol <= 4'd0;
      port_column <= 3'd0;
      port_row <= 4'd0;
    end else if (drain_start[START_PLACE]) begin
      port_symbol <= 4'd0;
      port_column <= 3'd0;
      port_row <= 4'd0;
    end else if (port_load) begin
      if (port_row == 4'd11) begin
        port_row <= 4'd0;
        if (column_end) begin
          port_column <= 3'd0;
          port_symbol <= port_symbol + 4'd1;
        end else begin
          port_column <= port_column + 3'd1;
        end
      end else begin
        port_row <= port_row + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_position <= 7'd0;
    end else if (drain_start[START_POSITION]) begin
      port_position <= 7'd0;
    end else if (port_load) begin
      if (port_row == 4'd11) begin
        port_position <= column_end ? 7'd0 : 7'(port_column) + 7'd1;
      end else begin
        port_position <= port_position + 7'(port_nprb);
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid_reg <= 1'b0;
      llr_data <= 40'd0;
      drain_done <= 1'b0;
    end else begin
      llr_valid_reg <= port_load;
      drain_done <= port_finish;
      if (port_load) begin
        llr_data <= {port_first, port_last, port_qam16, port_slot, port_symbol, port_position, delayed};
      end else begin
        llr_data <= 40'd0;
      end
    end
  end

  assign llr_valid = llr_valid_reg && rst_n;

endmodule
