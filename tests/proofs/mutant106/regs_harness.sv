// cfg_regs and slot 3's memories from a core reset, with their inputs free
// except that the context port keeps the rule that port_harness proves
module regs_harness (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_cfg_n,
  input  logic             scan_en,
  input  logic             req_held,
  input  logic             we_held,
  input  logic [15:0]      addr_held,
  input  logic [31:0]      wdata_held,
  input  logic             sf_open,
  input  logic             sf_done,
  input  logic             sf_broken,
  input  logic             sf_damaged,
  input  logic [1:0]       sf_slot,
  input  logic             sf_hop,
  input  logic [3:0]       ip_busy,
  input  logic             stream_error,
  input  logic             dropped,
  input  logic             drain_done,
  input  logic             ctx_done,
  input  logic             ctx_load_ok,
  input  logic             ctx_load_error,
  input  logic [11:0]      ctx_load_reps,
  input  logic [2:0]       ctx_load_fresh,
  input  logic             ctx_load_damaged,
  input  logic             ip_num_req,
  input  logic             ip_num_we,
  input  logic [1:0]       ip_num_slot,
  input  logic [7:0]       ip_num_addr,
  input  logic [127:0]     ip_num_wdata,
  input  logic             ip_est_req,
  input  logic             ip_est_we,
  input  logic [1:0]       ip_est_slot,
  input  logic [7:0]       ip_est_addr,
  input  logic [127:0]     ip_est_wdata,
  input  logic             dr_num_req,
  input  logic [1:0]       dr_num_slot,
  input  logic [7:0]       dr_num_addr,
  input  logic             cx_num_req,
  input  logic             cx_num_we,
  input  logic [1:0]       cx_num_slot,
  input  logic [7:0]       cx_num_addr,
  input  logic [127:0]     cx_num_wdata,
  input  logic             cx_est_req,
  input  logic             cx_est_we,
  input  logic [1:0]       cx_est_slot,
  input  logic [7:0]       cx_est_addr,
  input  logic [127:0]     cx_est_wdata
);

  logic [3:0][1:0] slot_owner;
  logic            ctx_start;
  logic [1:0]      ctx_slot;

  cfg_regs u_regs (
    .clk (clk), .rst_n (rst_n), .rst_cfg_n (rst_cfg_n),
    .req_held (req_held), .we_held (we_held), .addr_held (addr_held), .wdata_held (wdata_held),
    .core_ack (), .core_rdata (),
    .slot_owner (slot_owner), .slot_take (), .slot_nprb (), .slot_start0 (), .slot_start1 (),
    .slot_k (), .slot_nshift (), .slot_fresh (),
    .sf_open (sf_open), .sf_done (sf_done), .sf_broken (sf_broken), .sf_damaged (sf_damaged),
    .sf_slot (sf_slot), .sf_hop (sf_hop), .ip_busy (ip_busy), .stream_error (stream_error),
    .dropped (dropped),
    .drain_start (), .drain_slot (), .drain_nprb (), .drain_qam16 (), .drain_noise (),
    .drain_threshold (), .drain_llr_shift (), .drain_done (drain_done),
    .ctx_start (ctx_start), .ctx_op (), .ctx_slot (ctx_slot), .ctx_hdr_reps (), .ctx_hdr_fresh (),
    .ctx_hdr_damaged (),
    .ctx_done (ctx_done), .ctx_load_ok (ctx_load_ok), .ctx_load_error (ctx_load_error),
    .ctx_load_reps (ctx_load_reps), .ctx_load_fresh (ctx_load_fresh), .ctx_load_damaged (ctx_load_damaged)
  );

  // slot 3, which carries the assertion
  slot_mem #(.SLOT(3)) u_slot_3 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .owner (slot_owner[3]),
    .ip_num_req (ip_num_req), .ip_num_we (ip_num_we), .ip_num_slot (ip_num_slot),
    .ip_num_addr (ip_num_addr), .ip_num_wdata (ip_num_wdata),
    .ip_est_req (ip_est_req), .ip_est_we (ip_est_we), .ip_est_slot (ip_est_slot),
    .ip_est_addr (ip_est_addr), .ip_est_wdata (ip_est_wdata),
    .dr_num_req (dr_num_req), .dr_num_slot (dr_num_slot), .dr_num_addr (dr_num_addr),
    .cx_num_req (cx_num_req), .cx_num_we (cx_num_we), .cx_num_slot (cx_num_slot),
    .cx_num_addr (cx_num_addr), .cx_num_wdata (cx_num_wdata),
    .cx_est_req (cx_est_req), .cx_est_we (cx_est_we), .cx_est_slot (cx_est_slot),
    .cx_est_addr (cx_est_addr), .cx_est_wdata (cx_est_wdata),
    .num_rdata (), .est_rdata ()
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

  // a core reset on the first edge, and the rule that port_harness proves
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && cx_est_req) begin
      assume (open_q && cx_est_slot == open_slot_q);
    end
    if (started && ctx_done) begin
      assume (open_q);
    end
    if (started && ctx_start) begin
      assert (!open_q);
    end
  end

endmodule
