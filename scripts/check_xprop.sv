// Four-state reset check: no control output of pusch_rx is unknown once its reset has taken hold
`timescale 1ns/1ps

module check_xprop;

  localparam real CORE_PERIOD   = 0.8889;
  localparam real CFG_PERIOD    = 4.0;
  localparam int  RESET_CYCLES  = 10;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  RUN_CYCLES    = 2000;
  localparam int  REPORT_LIMIT  = 10;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         elem_valid = 1'b0;
  logic         elem_ready;
  logic [127:0] elem_data = '0;
  logic [15:0]  elem_tag = '0;
  logic         llr_valid;
  logic [39:0]  llr_data;
  logic         ctx_ld_valid = 1'b0;
  logic         ctx_ld_ready;
  logic [127:0] ctx_ld_data = '0;
  logic         ctx_ld_last = 1'b0;
  logic         ctx_st_valid;
  logic         ctx_st_ready = 1'b0;
  logic [127:0] ctx_st_data;
  logic         ctx_st_last;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  pusch_rx dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  // Sampling and the output signature
  // The signature folds every sampled value in, so runs from different start
  // states can be compared by it.
  logic        checking = 1'b0;
  int          unknowns = 0;
  int          core_samples = 0;
  int          cfg_samples = 0;
  int          valid_beats = 0;
  logic [63:0] signature = '0;

  function automatic void fold(logic [127:0] value);
    signature = {signature[62:0], signature[63]} ^ value[63:0] ^ value[127:64];
  endfunction

  function automatic void expect_known(string name, bit unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $error("check_xprop: %s is unknown at %0t ps", name, $time);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      core_samples++;
      expect_known("elem_ready", $isunknown(elem_ready));
      expect_known("llr_valid", $isunknown(llr_valid));
      expect_known("ctx_ld_ready", $isunknown(ctx_ld_ready));
      expect_known("ctx_st_valid", $isunknown(ctx_st_valid));
      expect_known("ctx_st_last", $isunknown(ctx_st_last));
      fold({elem_ready, llr_valid, ctx_ld_ready, ctx_st_valid, ctx_st_last});
      if (llr_valid === 1'b1) begin
        valid_beats++;
        expect_known("llr_data", $isunknown(llr_data));
        fold(llr_data);
      end
      if (ctx_st_valid === 1'b1) begin
        valid_beats++;
        expect_known("ctx_st_data", $isunknown(ctx_st_data));
        fold(ctx_st_data);
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      cfg_samples++;
      expect_known("cfg_ack", $isunknown(cfg_ack));
      fold(cfg_ack);
      if (cfg_ack === 1'b1) begin
        expect_known("cfg_rdata", $isunknown(cfg_rdata));
        fold(cfg_rdata);
      end
    end
  end

  // Both resets, then a run with every input low
  // Outputs are judged from a few register-port cycles into the reset, once
  // the synchronizers and the synchronous clears have taken hold.
  // The resets fall at time 0 and take hold on the second or third edge of each
  // clock. Until then the start state runs unreset, so the design's own
  // assertions, which hold only for states reached from reset, are off.
  initial begin
    $assertoff;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    $asserton;
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    $display("check_xprop: %0d core and %0d register port samples, %0d valid beats", core_samples,
             cfg_samples, valid_beats);
    $display("check_xprop: signature %016h", signature);
    if (unknowns != 0) begin
      $error("check_xprop: FAIL: %0d unknown samples", unknowns);
    end else begin
      $display("check_xprop: PASS: no control output unknown");
    end
    $finish;
  end

endmodule
