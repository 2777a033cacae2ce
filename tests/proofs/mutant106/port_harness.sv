// ctx_port from a core reset, with its inputs free except that a start comes
// only while no operation is open: every estimate request and every done pulse
// falls inside an open operation, and a request names the slot of its start
module port_harness (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ctx_ld_valid,
  input  logic [127:0]     ctx_ld_data,
  input  logic             ctx_ld_last,
  input  logic             ctx_st_ready,
  input  logic             ctx_start,
  input  logic [1:0]       ctx_op,
  input  logic [1:0]       ctx_slot,
  input  logic [11:0]      ctx_hdr_reps,
  input  logic [2:0]       ctx_hdr_fresh,
  input  logic             ctx_hdr_damaged,
  input  logic [3:0][127:0] num_rdata,
  input  logic [3:0][127:0] est_rdata
);

  logic       ctx_done;
  logic       est_req;
  logic [1:0] est_slot;

  ctx_port u_ctx (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .ctx_ld_valid (ctx_ld_valid), .ctx_ld_ready (), .ctx_ld_data (ctx_ld_data), .ctx_ld_last (ctx_ld_last),
    .ctx_st_valid (), .ctx_st_ready (ctx_st_ready), .ctx_st_data (), .ctx_st_last (),
    .ctx_start (ctx_start), .ctx_op (ctx_op), .ctx_slot (ctx_slot), .ctx_hdr_reps (ctx_hdr_reps),
    .ctx_hdr_fresh (ctx_hdr_fresh), .ctx_hdr_damaged (ctx_hdr_damaged),
    .ctx_done (ctx_done), .ctx_load_ok (), .ctx_load_error (), .ctx_load_reps (), .ctx_load_fresh (),
    .ctx_load_damaged (),
    .num_req (), .num_we (), .num_slot (), .num_addr (), .num_wdata (), .num_rdata (num_rdata),
    .est_req (est_req), .est_we (), .est_slot (est_slot), .est_addr (), .est_wdata (), .est_rdata (est_rdata)
  );

  // operation open from the edge after its start up to the edge after its done
  logic       started = 1'b0;
  logic       open_q;
  logic [1:0] open_slot_q;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (ctx_start) begin
      open_q <= 1'b1;
    end else if (ctx_done) begin
      open_q <= 1'b0;
    end
    if (ctx_start) begin
      open_slot_q <= ctx_slot;
    end
  end

  // Lemmas that make the rule inductive. The last read of a store is the
  // youngest entry wherever it is between the memory and the output stage, so
  // the store cannot end while reads are still to be issued.
  logic [4:0] read_at;
  logic [4:0] write_at;
  logic [2:0] count;
  logic [2:0] in_flight;
  logic [2:0] read_place;
  logic       pending;

  always_comb begin
    read_at = u_ctx.u_store_fifo.read_pointer_q[0];
    write_at = u_ctx.u_store_fifo.write_pointer_q;
    count = u_ctx.u_store_fifo.count_q;
    in_flight = 3'(u_ctx.read_valid_q[0]) + 3'(u_ctx.read_valid_q[1]) + 3'(u_ctx.read_valid_q[2]);
    read_place = 3'd0;
    for (int i = 0; i < 5; i++) begin
      if (read_at[i]) begin
        read_place = 3'(i);
      end
    end
    pending = u_ctx.load_pending_q | u_ctx.store_pending_q;
  end

  always_comb begin
    if (started) begin
      // FIFO pointers and reserved entries
      assert ($countones(write_at) == 1);
      assert ($countones(read_at) == 1);
      for (int g = 1; g < 17; g++) begin
        assert (u_ctx.u_store_fifo.read_pointer_q[g] == read_at);
      end
      assert (u_ctx.reserved_q <= 3'd5);
      assert (4'(u_ctx.reserved_q) == 4'(in_flight) + 4'(u_ctx.fifo_write_q) + 4'(count));
      assert (write_at == 5'(({read_at, read_at} << count) >> 5));

      // pass state
      assert (!(pending || ctx_done) || open_q);
      assert (!ctx_done || !pending);
      assert (!open_q || u_ctx.slot_q == open_slot_q);
      assert (!u_ctx.read_run_q || u_ctx.store_pending_q);
      assert (!u_ctx.load_run_q || u_ctx.load_pending_q);
      assert (!u_ctx.discard_q || (u_ctx.load_pending_q && !u_ctx.load_run_q));
      assert (u_ctx.store_pending_q || (u_ctx.reserved_q == 3'd0 && !u_ctx.st_valid_q));

      // last read in flight
      for (int i = 0; i < 3; i++) begin
        if (u_ctx.read_valid_q[i] && u_ctx.read_last_q[i]) begin
          assert (!u_ctx.read_run_q);
          for (int j = 0; j < i; j++) begin
            assert (!u_ctx.read_valid_q[j]);
          end
        end
      end
      if (u_ctx.fifo_write_q && u_ctx.fifo_last_q) begin
        assert (!u_ctx.read_run_q && u_ctx.read_valid_q == 3'd0);
      end

      // last read in the FIFO, at its place behind the read pointer
      for (int i = 0; i < 5; i++) begin
        logic [2:0] place;
        place = 3'((i + 5 - read_place) % 5);
        if (place < count && u_ctx.u_store_fifo.entry[i][128]) begin
          assert (!u_ctx.read_run_q && u_ctx.read_valid_q == 3'd0 && !u_ctx.fifo_write_q);
          assert (place == count - 3'd1);
        end
      end

      // last beat in the output stage
      if (u_ctx.st_valid_q && u_ctx.st_last_q) begin
        assert (!u_ctx.read_run_q && u_ctx.reserved_q == 3'd0);
      end
    end
  end

  // functional mode, a core reset on the first edge, and the rule
  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
    end
    if (started && ctx_start) begin
      assume (!open_q);
    end
    if (started && est_req) begin
      assert (open_q && est_slot == open_slot_q);
    end
    if (started && ctx_done) begin
      assert (open_q);
    end
  end

endmodule
