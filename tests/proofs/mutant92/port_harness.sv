// The register port of pusch_rx with cfg_port and its mutant on the same pins:
// every access that cfg_regs executes finds the same held values in both
module port_harness (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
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

  // resets, as in pusch_rx outside test mode
  logic rst_n;
  logic rst_cfg_sync_n;
  logic rst_cfg_core_n;

  rst_sync u_rst_core (.clk (clk_core), .rst_n_in (rst_core_n), .test_mode (1'b0), .rst_n_out (rst_n));
  rst_sync u_rst_cfg (.clk (clk_cfg), .rst_n_in (rst_cfg_n), .test_mode (1'b0), .rst_n_out (rst_cfg_sync_n));
  rst_sync u_rst_cfg_core (.clk (clk_core), .rst_n_in (rst_cfg_n), .test_mode (1'b0), .rst_n_out (rst_cfg_core_n));

  // handshake
  logic        cfg_ack;
  logic        req_held;
  logic        we_held;
  logic [15:0] addr_held;
  logic [31:0] wdata_held;
  logic        mutant_we_held;
  logic [15:0] mutant_addr_held;
  logic [31:0] mutant_wdata_held;
  logic        core_ack;
  logic [31:0] core_rdata;

  cfg_port u_port (
    .clk (clk_cfg), .rst_n (rst_cfg_sync_n),
    .cfg_req (cfg_req), .cfg_we (cfg_we), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack), .cfg_rdata (),
    .req_held (req_held), .we_held (we_held), .addr_held (addr_held), .wdata_held (wdata_held),
    .core_ack (core_ack), .core_rdata (core_rdata)
  );

  cfg_port_mutant u_mutant (
    .clk (clk_cfg), .rst_n (rst_cfg_sync_n),
    .cfg_req (cfg_req), .cfg_we (cfg_we), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
    .cfg_ack (), .cfg_rdata (),
    .req_held (), .we_held (mutant_we_held), .addr_held (mutant_addr_held), .wdata_held (mutant_wdata_held),
    .core_ack (core_ack), .core_rdata (core_rdata)
  );

  cfg_regs u_regs (
    .clk (clk_core), .rst_n (rst_n), .rst_cfg_n (rst_cfg_core_n),
    .req_held (req_held), .we_held (we_held), .addr_held (addr_held), .wdata_held (wdata_held),
    .core_ack (core_ack), .core_rdata (core_rdata),
    .slot_owner (), .slot_take (), .slot_nprb (), .slot_start0 (), .slot_start1 (),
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

  // Register port reset at any time. Once an edge has seen the pin low, it stays
  // low for three edges of each clock.
  logic [1:0] cfg_low = 2'd0;
  logic [1:0] core_low = 2'd0;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg_n) begin
      cfg_low <= 2'd0;
    end else if (cfg_low != 2'd3) begin
      cfg_low <= cfg_low + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_cfg_n) begin
      core_low <= 2'd0;
    end else if (core_low != 2'd3) begin
      core_low <= core_low + 2'd1;
    end
  end

  always_comb begin
    if ((cfg_low != 2'd0 || core_low != 2'd0) && (cfg_low != 2'd3 || core_low != 2'd3)) begin
      assume (!rst_cfg_n);
    end
  end

  // Requester. An access is raised with cfg_ack low, and the request, direction,
  // address and data stay as raised until cfg_ack is seen high. Only a register port
  // reset lets the requester lower the request early. A request that stays high
  // through the reset keeps its data and counts as raised again after it, since
  // the reset ends the acknowledge that freed the data.
  logic        req_last;
  logic        pin_last;
  logic        holding;
  logic        cut;
  logic        raise;
  logic        we_raised;
  logic [15:0] addr_raised;
  logic [31:0] wdata_raised;

  assign raise = cfg_req && (!req_last || (!pin_last && rst_cfg_n));

  always_ff @(posedge clk_cfg) begin
    req_last <= cfg_req;
    pin_last <= rst_cfg_n;
    holding <= cfg_req && (raise || holding) && !cfg_ack;
    cut <= (cut && !raise) || !rst_cfg_n;
    if (raise) begin
      we_raised <= cfg_we;
      addr_raised <= cfg_addr;
      wdata_raised <= cfg_wdata;
    end
  end

  always_comb begin
    if (raise) begin
      assume (!cfg_ack);
    end
    if (holding && !cfg_ack && !cut && rst_cfg_n) begin
      assume (cfg_req);
    end
    if (cfg_req && holding && !cfg_ack) begin
      assume (cfg_we == we_raised && cfg_addr == addr_raised && cfg_wdata == wdata_raised);
    end
  end

  // Every execute once a register port reset has acted on the core side, as its
  // clk_core edge samples it. Before that the held values are those of power-up.
  logic armed = 1'b0;
  logic agree = 1'b1;

  always_ff @(posedge clk_core) begin
    armed <= armed | (core_low == 2'd3);
    agree <= !(armed && u_regs.execute)
           || (mutant_we_held == we_held && mutant_addr_held == addr_held && mutant_wdata_held == wdata_held);
  end

  always_comb begin
    assert (agree);
  end

endmodule
