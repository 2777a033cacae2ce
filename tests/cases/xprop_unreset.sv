// pusch_rx ports around an LLR valid register that has no reset, which the reset check must find unknown
module pusch_rx (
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

  logic valid_q;

  always_ff @(posedge clk_core) begin
    valid_q <= valid_q ^ elem_valid;
  end

  assign elem_ready = 1'b0;
  assign llr_valid = valid_q;
  assign llr_data = '0;
  assign ctx_ld_ready = 1'b0;
  assign ctx_st_valid = 1'b0;
  assign ctx_st_data = '0;
  assign ctx_st_last = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign scan_out = '0;

endmodule
