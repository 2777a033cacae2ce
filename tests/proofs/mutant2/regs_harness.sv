// cfg_regs from a core reset, with its inputs free except that a subframe open
// keeps the rule that align_harness proves for elem_align
module regs_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_cfg_n,
  input  logic        req_held,
  input  logic        we_held,
  input  logic [15:0] addr_held,
  input  logic [31:0] wdata_held,
  input  logic        sf_open,
  input  logic        sf_done,
  input  logic        sf_broken,
  input  logic        sf_damaged,
  input  logic [1:0]  sf_slot,
  input  logic        sf_hop,
  input  logic [3:0]  ip_busy,
  input  logic        stream_error,
  input  logic        dropped,
  input  logic        drain_done,
  input  logic        ctx_done,
  input  logic        ctx_load_ok,
  input  logic        ctx_load_error,
  input  logic [11:0] ctx_load_reps,
  input  logic [2:0]  ctx_load_fresh,
  input  logic        ctx_load_damaged
);

  logic [3:0] slot_take;

  cfg_regs u_regs (
    .clk (clk), .rst_n (rst_n), .rst_cfg_n (rst_cfg_n),
    .req_held (req_held), .we_held (we_held), .addr_held (addr_held), .wdata_held (wdata_held),
    .core_ack (), .core_rdata (),
    .slot_owner (), .slot_take (slot_take), .slot_nprb (), .slot_start0 (), .slot_start1 (),
    .slot_k (), .slot_nshift (), .slot_fresh (),
    .sf_open (sf_open), .sf_done (sf_done), .sf_broken (sf_broken), .sf_damaged (sf_damaged),
    .sf_slot (sf_slot), .sf_hop (sf_hop), .ip_busy (ip_busy), .stream_error (stream_error),
    .dropped (dropped),
    .drain_start (), .drain_slot (), .drain_nprb (), .drain_qam16 (), .drain_noise (),
    .drain_threshold (), .drain_llr_shift (), .drain_done (drain_done),
    .ctx_start (), .ctx_op (), .ctx_slot (), .ctx_hdr_reps (), .ctx_hdr_fresh (), .ctx_hdr_damaged (),
    .ctx_done (ctx_done), .ctx_load_ok (ctx_load_ok), .ctx_load_error (ctx_load_error),
    .ctx_load_reps (ctx_load_reps), .ctx_load_fresh (ctx_load_fresh), .ctx_load_damaged (ctx_load_damaged)
  );

  // slots that may open, as of the last edge
  logic       started = 1'b0;
  logic [3:0] open_allowed;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    open_allowed <= rst_n ? slot_take : 4'd0;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && sf_open) begin
      assume (open_allowed[sf_slot]);
    end
  end

endmodule
