// Port protocol rules that hold in every run
`timescale 1ns/1ps

module protocol_checks (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         test_mode,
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

  // Ports change only on a rising edge of their clock. A change is compared with
  // the clock's last rise 1 ps later, so that a zero-delay netlist, whose outputs
  // change in the time step of the edge, passes whatever the order within it.
  realtime core_rise = 0.0;
  realtime cfg_rise = 0.0;

  always @(posedge clk_core) begin
    core_rise = $realtime;
  end

  always @(posedge clk_cfg) begin
    cfg_rise = $realtime;
  end

  task automatic check_core_change(input string name);
    realtime at;

    at = $realtime;
    #0.001;
    if (core_rise != at) begin
      fail($sformatf("%s changed at %0t, not on a clk_core edge (last at %0t)", name, at, core_rise));
    end
  endtask

  always @(elem_ready) begin
    if (checking && !test_mode) begin
      check_core_change("elem_ready");
    end
  end

  always @(ctx_ld_ready) begin
    if (checking && !test_mode) begin
      check_core_change("ctx_ld_ready");
    end
  end

  always @(llr_valid) begin
    if (checking && !test_mode) begin
      check_core_change("llr_valid");
    end
  end

  always @(ctx_st_valid) begin
    if (checking && !test_mode) begin
      check_core_change("ctx_st_valid");
    end
  end

  always @(cfg_ack) begin
    realtime at;

    if (checking && !test_mode) begin
      at = $realtime;
      #0.001;
      if (cfg_rise != at) begin
        fail($sformatf("cfg_ack changed at %0t, not on a clk_cfg edge (last at %0t)", at, cfg_rise));
      end
    end
  end

  // Rising edges since the core reset pin fell (while it is low) or rose (while it
  // is high). The port gates close with the second edge after the pin falls and
  // stay closed through the release edge, the third after the pin rises, so all
  // four outputs are low from the second edge after the fall through the second
  // after the rise; elem_ready and ctx_ld_ready may rise in the cycle that the
  // release edge begins. Levels are checked at the falling edge, in the middle of
  // the cycle, where a netlist without delays gives the same values as the RTL.
  int core_low_edges = 0;
  int core_high_edges = 100;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
  end

  always @(negedge clk_core) begin
    bit closed;

    closed = (!rst_core_n && core_low_edges >= 2) || (rst_core_n && core_high_edges <= 2);
    if (checking && !test_mode && closed) begin
      if (elem_ready !== 1'b0) begin
        fail($sformatf("elem_ready high %0d edges into a core reset or %0d after it", core_low_edges, core_high_edges));
      end
      if (ctx_ld_ready !== 1'b0) begin
        fail($sformatf("ctx_ld_ready high %0d edges into a core reset or %0d after it", core_low_edges, core_high_edges));
      end
      if (llr_valid !== 1'b0) begin
        fail($sformatf("llr_valid high %0d edges into a core reset or %0d after it", core_low_edges, core_high_edges));
      end
      if (ctx_st_valid !== 1'b0) begin
        fail($sformatf("ctx_st_valid high %0d edges into a core reset or %0d after it", core_low_edges, core_high_edges));
      end
    end
  end

  // cfg_ack is low after the third clk_cfg edge of a register port reset
  int cfg_low_edges = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_low_edges++;
    end else begin
      cfg_low_edges = 0;
    end
  end

  always @(negedge clk_cfg) begin
    if (checking && !test_mode && !rst_cfg_n && cfg_low_edges >= 3 && cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack high %0d clk_cfg edges into a register port reset", cfg_low_edges));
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
