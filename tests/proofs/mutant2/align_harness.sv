// elem_align from any state and under any input: a subframe open names a slot
// whose take was high at the edge that raised it
module align_harness (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            elem_valid,
  input  logic [127:0]    elem_data,
  input  logic [15:0]     elem_tag,
  input  logic [3:0]      slot_take,
  input  logic [3:0][2:0] slot_nprb,
  input  logic [3:0][2:0] slot_start0,
  input  logic [3:0][2:0] slot_start1,
  input  logic [3:0][2:0] slot_k,
  input  logic [3:0][3:0] slot_nshift,
  input  logic [3:0][2:0] slot_fresh
);

  logic       sf_open;
  logic [1:0] sf_slot;

  elem_align u_align (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .elem_valid (elem_valid), .elem_ready (), .elem_data (elem_data), .elem_tag (elem_tag),
    .slot_take (slot_take), .slot_nprb (slot_nprb), .slot_start0 (slot_start0),
    .slot_start1 (slot_start1), .slot_k (slot_k), .slot_nshift (slot_nshift), .slot_fresh (slot_fresh),
    .sf_open (sf_open), .sf_done (), .sf_broken (), .sf_damaged (), .sf_slot (sf_slot), .sf_hop (),
    .stream_error (), .dropped (),
    .out_valid (), .out_slot (), .out_hop (), .out_symbol (), .out_pos (), .out_lane (), .out_data (),
    .out_first (), .out_last (), .out_fresh_acc (), .out_fresh_hop (), .out_k (), .out_nshift ()
  );

  // slots that may open, as of the last edge
  logic       started = 1'b0;
  logic [3:0] open_allowed;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    open_allowed <= rst_n ? slot_take : 4'd0;
  end

  always_comb begin
    if (started && sf_open) begin
      assert (open_allowed[sf_slot]);
    end
  end

endmodule
