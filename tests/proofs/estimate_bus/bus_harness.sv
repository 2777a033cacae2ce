// elem_align feeding chan_est from a core reset, under any input: the estimator's
// own assertions hold that the estimate memory gets at most one request a cycle
module bus_harness #(
  parameter int LANES = 2,
  localparam int LANE_BITS = (LANES == 1) ? 2 : 1,
  localparam int LANE_WIDTH = 32 * LANES
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            elem_valid,
  input  logic [127:0]    elem_data,
  input  logic [15:0]     elem_tag,
  input  logic [3:0]      slot_take,
  input  logic [3:0][2:0] slot_nprb,
  input  logic [3:0][2:0] slot_start0,
  input  logic [3:0][2:0] slot_start1,
  input  logic [3:0][2:0] slot_k,
  input  logic [3:0][3:0] slot_nshift,
  input  logic [3:0][2:0] slot_fresh,
  input  logic [3:0][127:0] est_rdata
);

  logic                  align_valid;
  logic [1:0]            align_slot;
  logic                  align_hop;
  logic [3:0]            align_symbol;
  logic [6:0]            align_pos;
  logic [LANE_BITS-1:0]  align_lane;
  logic [LANE_WIDTH-1:0] align_data;
  logic                  align_first;
  logic                  align_last;
  logic                  align_fresh_acc;
  logic                  align_fresh_hop;
  logic [2:0]            align_k;
  logic [3:0]            align_nshift;

  elem_align #(.LANES(LANES)) u_align (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .elem_valid (elem_valid), .elem_ready (), .elem_data (elem_data), .elem_tag (elem_tag),
    .slot_take (slot_take), .slot_nprb (slot_nprb), .slot_start0 (slot_start0),
    .slot_start1 (slot_start1), .slot_k (slot_k), .slot_nshift (slot_nshift), .slot_fresh (slot_fresh),
    .sf_open (), .sf_done (), .sf_broken (), .sf_damaged (), .sf_slot (), .sf_hop (),
    .stream_error (), .dropped (),
    .out_valid (align_valid), .out_slot (align_slot), .out_hop (align_hop), .out_symbol (align_symbol),
    .out_pos (align_pos), .out_lane (align_lane), .out_data (align_data), .out_first (align_first),
    .out_last (align_last), .out_fresh_acc (align_fresh_acc), .out_fresh_hop (align_fresh_hop),
    .out_k (align_k), .out_nshift (align_nshift)
  );

  chan_est #(.LANES(LANES)) u_chan_est (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .in_valid (align_valid), .in_slot (align_slot), .in_hop (align_hop), .in_symbol (align_symbol),
    .in_pos (align_pos), .in_lane (align_lane), .in_data (align_data), .in_first (align_first),
    .in_last (align_last), .in_fresh_acc (align_fresh_acc), .in_fresh_hop (align_fresh_hop),
    .in_k (align_k), .in_nshift (align_nshift),
    .est_req (), .est_we (), .est_slot (), .est_addr (), .est_wdata (), .est_rdata (est_rdata),
    .out_valid (), .out_slot (), .out_symbol (), .out_pos (), .out_lane (), .out_data (), .out_h (),
    .out_fresh_acc (), .out_nshift (), .busy ()
  );

  // reset on the first edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule
