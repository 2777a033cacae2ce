// Context port: moves one slot's 415-beat image between the memories and the ctx_ld
// and ctx_st streams. A pass walks the image index from the header to estimate word
// 179. STORE issues one read per cycle while the store FIFO has room for every read in
// flight, LOAD writes one beat per cycle, and SWAP alternates the read and the write
// of each word so that the old word is read before the new one replaces it. A load
// whose ctx_ld_last does not come with beat 414 is discarded up to its last beat.
module ctx_port (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ctx_ld_valid,
  output logic                 ctx_ld_ready,
  input  logic [127:0]         ctx_ld_data,
  input  logic                 ctx_ld_last,

  output logic                 ctx_st_valid,
  input  logic                 ctx_st_ready,
  output logic [127:0]         ctx_st_data,
  output logic                 ctx_st_last,

  input  logic                 ctx_start,
  input  logic [1:0]           ctx_op,
  input  logic [1:0]           ctx_slot,
  input  logic [11:0]          ctx_hdr_reps,
  input  logic [2:0]           ctx_hdr_fresh,
  input  logic                 ctx_hdr_damaged,
  output logic                 ctx_done,
  output logic                 ctx_load_ok,
  output logic                 ctx_load_error,
  output logic [11:0]          ctx_load_reps,
  output logic [2:0]           ctx_load_fresh,
  output logic                 ctx_load_damaged,

  output logic                 num_req,
  output logic                 num_we,
  output logic [1:0]           num_slot,
  output logic [7:0]           num_addr,
  output logic [127:0]         num_wdata,
  input  logic [3:0][127:0]    num_rdata,
  output logic                 est_req,
  output logic                 est_we,
  output logic [1:0]           est_slot,
  output logic [7:0]           est_addr,
  output logic [127:0]         est_wdata,
  input  logic [3:0][127:0]    est_rdata
);

  localparam int LAST_INDEX = 414;
  localparam int LAST_NUM_INDEX = 234;

  // Reads in flight plus beats in the FIFO never exceed its depth. Five covers the
  // round trip from a read to the FIFO's output, so a ready neighbour gets a beat
  // every cycle.
  localparam int FIFO_DEPTH = 5;

  // The FIFO write select is copied, one copy for each group of 8 bits, about 16
  // loads a copy.
  localparam int GROUPS = 16;
  localparam int GROUP_WIDTH = 128 / GROUPS;

  // start of an operation
  logic start_load;
  logic start_store;

  assign start_load = ctx_start & ctx_op[0];
  assign start_store = ctx_start & ctx_op[1];

  // load input
  logic         accepting_q;
  logic         accepting_next;
  logic         head_valid;
  logic         head_ready;
  logic [128:0] head;
  logic         head_last;
  logic [127:0] head_data;

  assign accepting_next = (accepting_q | start_load) & ~(ctx_ld_valid & ctx_ld_ready & ctx_ld_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting_q <= 1'b0;
    end else begin
      accepting_q <= accepting_next;
    end
  end

  skid_buffer #(.WIDTH(129)) u_load_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (accepting_next),
    .in_valid  (ctx_ld_valid),
    .in_ready  (ctx_ld_ready),
    .in_data   ({ctx_ld_last, ctx_ld_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  assign head_last = head[128];
  assign head_data = head[127:0];

  // pass state
  logic       read_run_q;
  logic       load_run_q;
  logic       discard_q;
  logic       write_phase_q;
  logic [8:0] index_q;
  logic       load_pending_q;
  logic       store_pending_q;
  logic       had_load_q;
  logic       load_bad_q;
  logic [1:0] slot_q;

  // store output side
  logic       st_valid_q;
  logic       st_last_q;
  logic       out_load;
  logic       fifo_nonempty;
  logic       fifo_pop;
  logic [2:0] reserved_q;
  logic       credit;

  assign out_load = ~st_valid_q | ctx_st_ready;
  assign fifo_pop = out_load & fifo_nonempty;
  assign credit = (reserved_q != 3'(FIFO_DEPTH)) | fifo_pop;

  // step decisions
  logic read_turn;
  logic write_turn;
  logic issue_read;
  logic take_beat;
  logic drop_beat;
  logic header_index;
  logic last_index;
  logic num_index;
  logic beat_fits;
  logic beat_bad;
  logic write_memory;
  logic memory_access;
  logic load_good_end;
  logic load_bad_end;
  logic store_end;
  logic load_pending_next;
  logic store_pending_next;
  logic load_bad_next;
  logic finish;

  assign header_index = index_q == 9'd0;
  assign last_index = index_q == 9'(LAST_INDEX);
  assign num_index = index_q <= 9'(LAST_NUM_INDEX);

  assign read_turn = read_run_q & (~load_run_q | ~write_phase_q);
  assign write_turn = load_run_q & (~read_run_q | write_phase_q);
  assign issue_read = read_turn & credit;
  assign take_beat = write_turn & head_valid;
  assign drop_beat = discard_q & head_valid;
  assign head_ready = take_beat | discard_q;

  // A beat fits when it carries ctx_ld_last exactly at index 414.
  assign beat_fits = take_beat & (head_last == last_index);
  assign beat_bad = take_beat & (head_last != last_index);
  assign write_memory = beat_fits & ~header_index;
  assign memory_access = (issue_read & ~header_index) | write_memory;

  assign load_good_end = beat_fits & last_index;
  assign load_bad_end = (beat_bad & head_last) | (drop_beat & head_last);
  assign store_end = st_valid_q & ctx_st_ready & st_last_q;

  assign load_pending_next = start_load | (load_pending_q & ~load_good_end & ~load_bad_end);
  assign store_pending_next = start_store | (store_pending_q & ~store_end);
  assign load_bad_next = ~ctx_start & (load_bad_q | beat_bad);
  assign finish = (load_pending_q | store_pending_q) & ~load_pending_next & ~store_pending_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_run_q <= 1'b0;
      load_run_q <= 1'b0;
      discard_q <= 1'b0;
      write_phase_q <= 1'b0;
      index_q <= '0;
      load_pending_q <= 1'b0;
      store_pending_q <= 1'b0;
      had_load_q <= 1'b0;
      load_bad_q <= 1'b0;
      ctx_done <= 1'b0;
      ctx_load_ok <= 1'b0;
      ctx_load_error <= 1'b0;
    end else begin
      if (ctx_start) begin
        read_run_q <= ctx_op[1];
        load_run_q <= ctx_op[0];
        write_phase_q <= 1'b0;
        index_q <= '0;
        had_load_q <= ctx_op[0];
      end else begin
        if (issue_read & last_index) begin
          read_run_q <= 1'b0;
        end
        if (take_beat & (last_index | head_last)) begin
          load_run_q <= 1'b0;
        end
        if (issue_read & load_run_q) begin
          write_phase_q <= 1'b1;
        end else if (take_beat) begin
          write_phase_q <= 1'b0;
        end
        if ((issue_read & ~load_run_q) | take_beat) begin
          index_q <= index_q + 9'd1;
        end
      end

      // beats after a missing ctx_ld_last are discarded up to the last one
      if (beat_bad & ~head_last) begin
        discard_q <= 1'b1;
      end else if (drop_beat & head_last) begin
        discard_q <= 1'b0;
      end

      load_pending_q <= load_pending_next;
      store_pending_q <= store_pending_next;
      load_bad_q <= load_bad_next;
      ctx_done <= finish;
      ctx_load_ok <= finish & had_load_q & ~load_bad_next;
      ctx_load_error <= finish & had_load_q & load_bad_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_start) begin
      slot_q <= ctx_slot;
    end
  end

  // header of a load
  always_ff @(posedge clk) begin
    if (beat_fits & header_index) begin
      ctx_load_reps <= head_data[11:0];
      ctx_load_fresh <= head_data[14:12];
      ctx_load_damaged <= head_data[15];
    end
  end

  // memory requests
  logic         num_req_q;
  logic         est_req_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [7:0]   word;
  logic         wdata_clk;

  assign word = num_index ? 8'(index_q - 9'd1) : 8'(index_q - 9'(LAST_NUM_INDEX + 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      num_req_q <= 1'b0;
      est_req_q <= 1'b0;
    end else begin
      num_req_q <= memory_access & num_index;
      est_req_q <= memory_access & ~num_index;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= write_memory;
    addr_q <= word;
  end

  clk_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_memory),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= head_data;
  end

  assign num_req = num_req_q;
  assign num_we = we_q;
  assign num_slot = slot_q;
  assign num_addr = addr_q;
  assign num_wdata = wdata_q;
  assign est_req = est_req_q;
  assign est_we = we_q;
  assign est_slot = slot_q;
  assign est_addr = addr_q;
  assign est_wdata = wdata_q;

  // reads in flight
  // Each read carries its kind through the memory's three cycles of latency, and the
  // header of a store takes the same path without touching a memory.
  logic [2:0] read_valid_q;
  logic [2:0] read_header_q;
  logic [2:0] read_num_q;
  logic [2:0] read_last_q;
  logic       fifo_write_q;
  logic       fifo_last_q;
  logic [GROUPS-1:0][8:0] source_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      fifo_write_q <= 1'b0;
      reserved_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[1:0], issue_read};
      fifo_write_q <= read_valid_q[2];
      reserved_q <= reserved_q + 3'(issue_read) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    read_header_q <= {read_header_q[1:0], header_index};
    read_num_q <= {read_num_q[1:0], num_index};
    read_last_q <= {read_last_q[1:0], last_index};
    fifo_last_q <= read_last_q[2];
  end

  // source select of the FIFO write: header, then numerator and estimate data by slot
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      source_q[g][0] <= read_header_q[2];
      for (int s = 0; s < 4; s++) begin
        source_q[g][1 + s] <= ~read_header_q[2] & read_num_q[2] & (slot_q == 2'(s));
        source_q[g][5 + s] <= ~read_header_q[2] & ~read_num_q[2] & (slot_q == 2'(s));
      end
    end
  end

  logic [127:0] header_word;
  logic [127:0] fifo_wdata;

  assign header_word = {112'd0, ctx_hdr_damaged, ctx_hdr_fresh, ctx_hdr_reps};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = g * GROUP_WIDTH; b < (g + 1) * GROUP_WIDTH; b++) begin
        fifo_wdata[b] = source_q[g][0] & header_word[b];
        for (int s = 0; s < 4; s++) begin
          fifo_wdata[b] = fifo_wdata[b]
                        | (source_q[g][1 + s] & num_rdata[s][b])
                        | (source_q[g][5 + s] & est_rdata[s][b]);
        end
      end
    end
  end

  // store FIFO
  logic [128:0] fifo_head;

  store_fifo #(.WIDTH(129), .DEPTH(FIFO_DEPTH)) u_store_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .write    (fifo_write_q),
    .wdata    ({fifo_last_q, fifo_wdata}),
    .read     (out_load),
    .nonempty (fifo_nonempty),
    .rdata    (fifo_head)
  );

  // Store output stage. ctx_st_ready enables it directly: a registered copy would
  // arrive a cycle late and the neighbour would take the same beat twice.
  logic         out_clk;
  logic [127:0] st_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid_q <= 1'b0;
      st_last_q <= 1'b0;
    end else if (out_load) begin
      st_valid_q <= fifo_nonempty;
      st_last_q <= fifo_nonempty & fifo_head[128];
    end
  end

  clk_gate u_out_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    st_data_q <= fifo_head[127:0];
  end

  assign ctx_st_valid = st_valid_q & rst_n;
  assign ctx_st_data = st_data_q;
  assign ctx_st_last = st_last_q;

endmodule
