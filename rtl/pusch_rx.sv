module pusch_rx #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic [127:0] elem_data,
  input  logic [15:0]  elem_tag,

  output logic         llr_valid,
  output logic [39:0]  llr_data,

  input  logic         ctx_ld_valid,
  output logic         ctx_ld_ready,
  input  logic [127:0] ctx_ld_data,
  input  logic         ctx_ld_last,

  output logic         ctx_st_valid,
  input  logic         ctx_st_ready,
  output logic [127:0] ctx_st_data,
  output logic         ctx_st_last,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // LANES of 4 cannot meet the element rate on the single-port estimate memory
  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("pusch_rx supports LANES of 1 and 2 only");
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic rst_cfg_sync_n;
  logic rst_cfg_core_n;

  rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  rst_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (rst_cfg_sync_n)
  );

  rst_sync u_rst_cfg_core (
    .clk       (clk_core),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (rst_cfg_core_n)
  );

  // memory request buses
  logic                  ip_num_req;
  logic                  ip_num_we;
  logic [1:0]            ip_num_slot;
  logic [7:0]            ip_num_addr;
  logic [127:0]          ip_num_wdata;
  logic                  ip_est_req;
  logic                  ip_est_we;
  logic [1:0]            ip_est_slot;
  logic [7:0]            ip_est_addr;
  logic [127:0]          ip_est_wdata;
  logic                  dr_num_req;
  logic [1:0]            dr_num_slot;
  logic [7:0]            dr_num_addr;
  logic                  cx_num_req;
  logic                  cx_num_we;
  logic [1:0]            cx_num_slot;
  logic [7:0]            cx_num_addr;
  logic [127:0]          cx_num_wdata;
  logic                  cx_est_req;
  logic                  cx_est_we;
  logic [1:0]            cx_est_slot;
  logic [7:0]            cx_est_addr;
  logic [127:0]          cx_est_wdata;
  logic [3:0][127:0]     num_rdata;
  logic [3:0][127:0]     est_rdata;

  // slot control
  logic [3:0][1:0]       slot_owner;
  logic [3:0]            slot_take;
  logic [3:0][2:0]       slot_nprb;
  logic [3:0][2:0]       slot_start0;
  logic [3:0][2:0]       slot_start1;
  logic [3:0][2:0]       slot_k;
  logic [3:0][3:0]       slot_nshift;
  logic [3:0][2:0]       slot_fresh;
  logic                  sf_open;
  logic                  sf_done;
  logic                  sf_broken;
  logic                  sf_damaged;
  logic [1:0]            sf_slot;
  logic                  sf_hop;
  logic [3:0]            ip_busy;
  logic                  stream_error;
  logic                  dropped;

  logic [14:0]           drain_start;
  logic [1:0]            drain_slot;
  logic [1:0][2:0]       drain_nprb;
  logic                  drain_qam16;
  logic [31:0]           drain_noise;
  logic [15:0]           drain_threshold;
  logic [1:0][3:0]       drain_llr_shift;
  logic                  drain_done;

  logic                  ctx_start;
  logic [1:0]            ctx_op;
  logic [1:0]            ctx_slot;
  logic [11:0]           ctx_hdr_reps;
  logic [2:0]            ctx_hdr_fresh;
  logic                  ctx_hdr_damaged;
  logic                  ctx_done;
  logic                  ctx_load_ok;
  logic                  ctx_load_error;
  logic [11:0]           ctx_load_reps;
  logic [2:0]            ctx_load_fresh;
  logic                  ctx_load_damaged;

  // register handshake between the clock domains
  logic                  cfg_req_held;
  logic                  cfg_we_held;
  logic [15:0]           cfg_addr_held;
  logic [31:0]           cfg_wdata_held;
  logic                  core_ack;
  logic [31:0]           core_rdata;

  cfg_port u_cfg_port (
    .clk            (clk_cfg),
    .rst_n          (rst_cfg_sync_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .req_held       (cfg_req_held),
    .we_held        (cfg_we_held),
    .addr_held      (cfg_addr_held),
    .wdata_held     (cfg_wdata_held),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rst_cfg_n       (rst_cfg_core_n),
    .req_held        (cfg_req_held),
    .we_held         (cfg_we_held),
    .addr_held       (cfg_addr_held),
    .wdata_held      (cfg_wdata_held),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .slot_owner      (slot_owner),
    .slot_take       (slot_take),
    .slot_nprb       (slot_nprb),
    .slot_start0     (slot_start0),
    .slot_start1     (slot_start1),
    .slot_k          (slot_k),
    .slot_nshift     (slot_nshift),
    .slot_fresh      (slot_fresh),
    .sf_open         (sf_open),
    .sf_done         (sf_done),
    .sf_broken       (sf_broken),
    .sf_damaged      (sf_damaged),
    .sf_slot         (sf_slot),
    .sf_hop          (sf_hop),
    .ip_busy         (ip_busy),
    .stream_error    (stream_error),
    .dropped         (dropped),
    .drain_start     (drain_start),
    .drain_slot      (drain_slot),
    .drain_nprb      (drain_nprb),
    .drain_qam16     (drain_qam16),
    .drain_noise     (drain_noise),
    .drain_threshold (drain_threshold),
    .drain_llr_shift (drain_llr_shift),
    .drain_done      (drain_done),
    .ctx_start       (ctx_start),
    .ctx_op          (ctx_op),
    .ctx_slot        (ctx_slot),
    .ctx_hdr_reps    (ctx_hdr_reps),
    .ctx_hdr_fresh   (ctx_hdr_fresh),
    .ctx_hdr_damaged (ctx_hdr_damaged),
    .ctx_done        (ctx_done),
    .ctx_load_ok     (ctx_load_ok),
    .ctx_load_error  (ctx_load_error),
    .ctx_load_reps   (ctx_load_reps),
    .ctx_load_fresh  (ctx_load_fresh),
    .ctx_load_damaged (ctx_load_damaged)
  );

  // input path
  localparam int LANE_BITS = (LANES == 1) ? 2 : 1;

  logic                    align_valid;
  logic [1:0]              align_slot;
  logic                    align_hop;
  logic [3:0]              align_symbol;
  logic [6:0]              align_pos;
  logic [LANE_BITS-1:0]    align_lane;
  logic [32*LANES-1:0]     align_data;
  logic                    align_first;
  logic                    align_last;
  logic                    align_fresh_acc;
  logic                    align_fresh_hop;
  logic [2:0]              align_k;
  logic [3:0]              align_nshift;

  elem_align #(.LANES(LANES)) u_align (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .elem_valid      (elem_valid),
    .elem_ready      (elem_ready),
    .elem_data       (elem_data),
    .elem_tag        (elem_tag),
    .slot_take       (slot_take),
    .slot_nprb       (slot_nprb),
    .slot_start0     (slot_start0),
    .slot_start1     (slot_start1),
    .slot_k          (slot_k),
    .slot_nshift     (slot_nshift),
    .slot_fresh      (slot_fresh),
    .sf_open         (sf_open),
    .sf_done         (sf_done),
    .sf_broken       (sf_broken),
    .sf_damaged      (sf_damaged),
    .sf_slot         (sf_slot),
    .sf_hop          (sf_hop),
    .stream_error    (stream_error),
    .dropped         (dropped),
    .out_valid       (align_valid),
    .out_slot        (align_slot),
    .out_hop         (align_hop),
    .out_symbol      (align_symbol),
    .out_pos         (align_pos),
    .out_lane        (align_lane),
    .out_data        (align_data),
    .out_first       (align_first),
    .out_last        (align_last),
    .out_fresh_acc   (align_fresh_acc),
    .out_fresh_hop   (align_fresh_hop),
    .out_k           (align_k),
    .out_nshift      (align_nshift)
  );

  // the estimator owns the estimate memory bus and passes data-symbol beats,
  // with their estimates, on to the combiner
  logic                    est_valid;
  logic [1:0]              est_slot;
  logic [3:0]              est_symbol;
  logic [6:0]              est_pos;
  logic [LANE_BITS-1:0]    est_lane;
  logic [3:0][32*LANES-1:0] est_data;
  logic [4:0][32*LANES-1:0] est_h;
  logic                    est_fresh_acc;
  logic [3:0]              est_nshift;
  logic [3:0]              est_busy;
  logic [3:0]              comb_busy;

  chan_est #(.LANES(LANES)) u_chan_est (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (align_valid),
    .in_slot         (align_slot),
    .in_hop          (align_hop),
    .in_symbol       (align_symbol),
    .in_pos          (align_pos),
    .in_lane         (align_lane),
    .in_data         (align_data),
    .in_first        (align_first),
    .in_last         (align_last),
    .in_fresh_acc    (align_fresh_acc),
    .in_fresh_hop    (align_fresh_hop),
    .in_k            (align_k),
    .in_nshift       (align_nshift),
    .est_req         (ip_est_req),
    .est_we          (ip_est_we),
    .est_slot        (ip_est_slot),
    .est_addr        (ip_est_addr),
    .est_wdata       (ip_est_wdata),
    .est_rdata       (est_rdata),
    .out_valid       (est_valid),
    .out_slot        (est_slot),
    .out_symbol      (est_symbol),
    .out_pos         (est_pos),
    .out_lane        (est_lane),
    .out_data        (est_data),
    .out_h           (est_h),
    .out_fresh_acc   (est_fresh_acc),
    .out_nshift      (est_nshift),
    .busy            (est_busy)
  );

  combiner #(.LANES(LANES)) u_combiner (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (est_valid),
    .in_slot         (est_slot),
    .in_symbol       (est_symbol),
    .in_pos          (est_pos),
    .in_lane         (est_lane),
    .in_data         (est_data),
    .in_h            (est_h),
    .in_fresh_acc    (est_fresh_acc),
    .in_nshift       (est_nshift),
    .num_req         (ip_num_req),
    .num_we          (ip_num_we),
    .num_slot        (ip_num_slot),
    .num_addr        (ip_num_addr),
    .num_wdata       (ip_num_wdata),
    .num_rdata       (num_rdata),
    .busy            (comb_busy)
  );

  assign ip_busy = est_busy | comb_busy;

  // drain
  drain u_drain (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .drain_start     (drain_start),
    .drain_slot      (drain_slot),
    .drain_nprb      (drain_nprb),
    .drain_qam16     (drain_qam16),
    .drain_noise     (drain_noise),
    .drain_threshold (drain_threshold),
    .drain_llr_shift (drain_llr_shift),
    .drain_done      (drain_done),
    .num_req         (dr_num_req),
    .num_slot        (dr_num_slot),
    .num_addr        (dr_num_addr),
    .num_rdata       (num_rdata),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data)
  );

  // context port
  ctx_port u_ctx (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctx_ld_valid    (ctx_ld_valid),
    .ctx_ld_ready    (ctx_ld_ready),
    .ctx_ld_data     (ctx_ld_data),
    .ctx_ld_last     (ctx_ld_last),
    .ctx_st_valid    (ctx_st_valid),
    .ctx_st_ready    (ctx_st_ready),
    .ctx_st_data     (ctx_st_data),
    .ctx_st_last     (ctx_st_last),
    .ctx_start       (ctx_start),
    .ctx_op          (ctx_op),
    .ctx_slot        (ctx_slot),
    .ctx_hdr_reps    (ctx_hdr_reps),
    .ctx_hdr_fresh   (ctx_hdr_fresh),
    .ctx_hdr_damaged (ctx_hdr_damaged),
    .ctx_done        (ctx_done),
    .ctx_load_ok     (ctx_load_ok),
    .ctx_load_error  (ctx_load_error),
    .ctx_load_reps   (ctx_load_reps),
    .ctx_load_fresh  (ctx_load_fresh),
    .ctx_load_damaged (ctx_load_damaged),
    .num_req         (cx_num_req),
    .num_we          (cx_num_we),
    .num_slot        (cx_num_slot),
    .num_addr        (cx_num_addr),
    .num_wdata       (cx_num_wdata),
    .num_rdata       (num_rdata),
    .est_req         (cx_est_req),
    .est_we          (cx_est_we),
    .est_slot        (cx_est_slot),
    .est_addr        (cx_est_addr),
    .est_wdata       (cx_est_wdata),
    .est_rdata       (est_rdata)
  );

  // slot memories
  slot_mem #(.SLOT(0)) u_slot_0 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .owner        (slot_owner[0]),
    .ip_num_req   (ip_num_req),
    .ip_num_we    (ip_num_we),
    .ip_num_slot  (ip_num_slot),
    .ip_num_addr  (ip_num_addr),
    .ip_num_wdata (ip_num_wdata),
    .ip_est_req   (ip_est_req),
    .ip_est_we    (ip_est_we),
    .ip_est_slot  (ip_est_slot),
    .ip_est_addr  (ip_est_addr),
    .ip_est_wdata (ip_est_wdata),
    .dr_num_req   (dr_num_req),
    .dr_num_slot  (dr_num_slot),
    .dr_num_addr  (dr_num_addr),
    .cx_num_req   (cx_num_req),
    .cx_num_we    (cx_num_we),
    .cx_num_slot  (cx_num_slot),
    .cx_num_addr  (cx_num_addr),
    .cx_num_wdata (cx_num_wdata),
    .cx_est_req   (cx_est_req),
    .cx_est_we    (cx_est_we),
    .cx_est_slot  (cx_est_slot),
    .cx_est_addr  (cx_est_addr),
    .cx_est_wdata (cx_est_wdata),
    .num_rdata    (num_rdata[0]),
    .est_rdata    (est_rdata[0])
  );

  slot_mem #(.SLOT(1)) u_slot_1 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .owner        (slot_owner[1]),
    .ip_num_req   (ip_num_req),
    .ip_num_we    (ip_num_we),
    .ip_num_slot  (ip_num_slot),
    .ip_num_addr  (ip_num_addr),
    .ip_num_wdata (ip_num_wdata),
    .ip_est_req   (ip_est_req),
    .ip_est_we    (ip_est_we),
    .ip_est_slot  (ip_est_slot),
    .ip_est_addr  (ip_est_addr),
    .ip_est_wdata (ip_est_wdata),
    .dr_num_req   (dr_num_req),
    .dr_num_slot  (dr_num_slot),
    .dr_num_addr  (dr_num_addr),
    .cx_num_req   (cx_num_req),
    .cx_num_we    (cx_num_we),
    .cx_num_slot  (cx_num_slot),
    .cx_num_addr  (cx_num_addr),
    .cx_num_wdata (cx_num_wdata),
    .cx_est_req   (cx_est_req),
    .cx_est_we    (cx_est_we),
    .cx_est_slot  (cx_est_slot),
    .cx_est_addr  (cx_est_addr),
    .cx_est_wdata (cx_est_wdata),
    .num_rdata    (num_rdata[1]),
    .est_rdata    (est_rdata[1])
  );

  slot_mem #(.SLOT(2)) u_slot_2 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .owner        (slot_owner[2]),
    .ip_num_req   (ip_num_req),
    .ip_num_we    (ip_num_we),
    .ip_num_slot  (ip_num_slot),
    .ip_num_addr  (ip_num_addr),
    .ip_num_wdata (ip_num_wdata),
    .ip_est_req   (ip_est_req),
    .ip_est_we    (ip_est_we),
    .ip_est_slot  (ip_est_slot),
    .ip_est_addr  (ip_est_addr),
    .ip_est_wdata (ip_est_wdata),
    .dr_num_req   (dr_num_req),
    .dr_num_slot  (dr_num_slot),
    .dr_num_addr  (dr_num_addr),
    .cx_num_req   (cx_num_req),
    .cx_num_we    (cx_num_we),
    .cx_num_slot  (cx_num_slot),
    .cx_num_addr  (cx_num_addr),
    .cx_num_wdata (cx_num_wdata),
    .cx_est_req   (cx_est_req),
    .cx_est_we    (cx_est_we),
    .cx_est_slot  (cx_est_slot),
    .cx_est_addr  (cx_est_addr),
    .cx_est_wdata (cx_est_wdata),
    .num_rdata    (num_rdata[2]),
    .est_rdata    (est_rdata[2])
  );

  slot_mem #(.SLOT(3)) u_slot_3 (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .owner        (slot_owner[3]),
    .ip_num_req   (ip_num_req),
    .ip_num_we    (ip_num_we),
    .ip_num_slot  (ip_num_slot),
    .ip_num_addr  (ip_num_addr),
    .ip_num_wdata (ip_num_wdata),
    .ip_est_req   (ip_est_req),
    .ip_est_we    (ip_est_we),
    .ip_est_slot  (ip_est_slot),
    .ip_est_addr  (ip_est_addr),
    .ip_est_wdata (ip_est_wdata),
    .dr_num_req   (dr_num_req),
    .dr_num_slot  (dr_num_slot),
    .dr_num_addr  (dr_num_addr),
    .cx_num_req   (cx_num_req),
    .cx_num_we    (cx_num_we),
    .cx_num_slot  (cx_num_slot),
    .cx_num_addr  (cx_num_addr),
    .cx_num_wdata (cx_num_wdata),
    .cx_est_req   (cx_est_req),
    .cx_est_we    (cx_est_we),
    .cx_est_slot  (cx_est_slot),
    .cx_est_addr  (cx_est_addr),
    .cx_est_wdata (cx_est_wdata),
    .num_rdata    (num_rdata[3]),
    .est_rdata    (est_rdata[3])
  );

endmodule
