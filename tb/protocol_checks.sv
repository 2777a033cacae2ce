// Port protocol rules that hold in every run
`timescale 1ns/1ps

module protocol_checks (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         checking,
  input  logic         elem_valid,
  input  logic         elem_ready,
  input  logic         llr_valid,
  input  logic [39:0]  llr_data,
  input  logic         ctx_ld_valid,
  input  logic         ctx_ld_ready,
  input  logic         ctx_st_valid,
  input  logic         ctx_st_ready,
  input  logic [127:0] ctx_st_data,
  input  logic         ctx_st_last,
  input  logic         cfg_ack
);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 8) begin
      $display("BENCH ERROR %0t protocol: %s", $time, text);
    end
  endtask

  // Core reset, or the first cycle after its release
  logic reset_before = 1'b0;

  always @(posedge clk_core) begin
    reset_before <= !rst_core_n;
  end

  // No port takes or offers a transfer while its logic is in reset
  always @(posedge clk_core) begin
    if (checking) begin
      assert (!((!rst_core_n || reset_before) && elem_ready !== 1'b0))
        else fail("elem_ready high in core reset or the cycle after it");
      assert (!((!rst_core_n || reset_before) && ctx_ld_ready !== 1'b0))
        else fail("ctx_ld_ready high in core reset or the cycle after it");
      assert (!(!rst_core_n && llr_valid !== 1'b0))
        else fail("llr_valid high in core reset");
      assert (!(!rst_core_n && ctx_st_valid !== 1'b0))
        else fail("ctx_st_valid high in core reset");
    end
  end

  // Ready and valid outputs fall as soon as the reset asserts
  always @(negedge rst_core_n) begin
    if (checking) begin
      #0.05;
      assert (elem_ready === 1'b0 && ctx_ld_ready === 1'b0 && llr_valid === 1'b0 && ctx_st_valid === 1'b0)
        else fail("a ready or valid output stayed high as the core reset asserted");
    end
  end

  always @(negedge rst_cfg_n) begin
    if (checking) begin
      #0.05;
      assert (cfg_ack === 1'b0)
        else fail("cfg_ack stayed high as the register port reset asserted");
    end
  end

  // Outputs known once reset has acted
  always @(posedge clk_core) begin
    if (checking) begin
      assert (!$isunknown({elem_ready, ctx_ld_ready, llr_valid, ctx_st_valid}))
        else fail("a ready or valid output is unknown");
      assert (!(ctx_st_valid === 1'b1 && $isunknown(ctx_st_last)))
        else fail("ctx_st_last unknown with ctx_st_valid");
      assert (!(llr_valid === 1'b1 && $isunknown(llr_data)))
        else fail("llr_data unknown with llr_valid");
    end
  end

  always @(posedge clk_cfg) begin
    if (checking && rst_cfg_n) begin
      assert (!$isunknown(cfg_ack))
        else fail("cfg_ack unknown");
    end
  end

  // LLR beats of a drain come on consecutive cycles, framed by first and last
  property llr_contiguous;
    @(posedge clk_core) disable iff (!rst_core_n)
      llr_valid && !llr_data[38] |=> llr_valid;
  endproperty

  property llr_gap_after_last;
    @(posedge clk_core) disable iff (!rst_core_n)
      llr_valid && llr_data[38] |=> !llr_valid;
  endproperty

  property llr_first_opens;
    @(posedge clk_core) disable iff (!rst_core_n)
      $rose(llr_valid) |-> llr_data[39];
  endproperty

  property llr_first_alone;
    @(posedge clk_core) disable iff (!rst_core_n)
      llr_valid && llr_data[39] |-> !$past(llr_valid);
  endproperty

  assert property (llr_contiguous) else fail("LLR beats of a drain not contiguous");
  assert property (llr_gap_after_last) else fail("LLR beat right after a last beat");
  assert property (llr_first_opens) else fail("LLR drain opened without its first flag");
  assert property (llr_first_alone) else fail("LLR first flag inside a drain");

  // A store beat offered and not taken is held
  property store_held;
    @(posedge clk_core) disable iff (!rst_core_n)
      ctx_st_valid && !ctx_st_ready |=> ctx_st_valid && $stable(ctx_st_data) && $stable(ctx_st_last);
  endproperty

  assert property (store_held) else fail("ctx_st beat changed or withdrawn before it was taken");

endmodule
