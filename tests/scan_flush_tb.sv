// Scan flush: a random pattern shifted through every chain must leave its scan_out
// after exactly the chain's length, inverted as the netlist says
`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam real CFG_LAG = 2.0;
  localparam int  EXTRA  = 256;
  localparam int  REPORT_LIMIT = 5;

  logic        clk = 1'b0;
  logic        clk_cfg;
  // Inputs start unknown, so that only driven bits arrive at scan_out.
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  // Both clocks come from the tester in shift mode, with the resets held off.
  // clk_cfg lags, as a later clock tree would make it, so that a chain that
  // crosses into it holds only behind its lockup latch.
  assign #(CFG_LAG) clk_cfg = clk;

  pusch_rx dut (
    .clk_core   (clk),
    .clk_cfg    (clk_cfg),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int longest;
  int cycles;
  bit pattern [CHAINS][$];
  int first_known [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int failed = 0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      first_known[chain] = -1;
      compared[chain] = 0;
      errors[chain] = 0;
    end
    cycles = longest + EXTRA;

    // Cycle c drives bit c before its rising edge and samples scan_out just
    // ahead of that edge, where bit c - length must have arrived.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain]);
            end
          end
        end
      end
    end

    // A chain passes when every bit arrives and nothing arrives early.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || first_known[chain] != CHAIN_LENGTH[chain]) begin
        failed++;
      end
      $display("scan_flush: chain %0d length %0d first known at cycle %0d, %0d bits compared, %0d wrong %s",
               chain, CHAIN_LENGTH[chain], first_known[chain], compared[chain], errors[chain],
               (errors[chain] == 0 && first_known[chain] == CHAIN_LENGTH[chain]) ? "pass" : "FAIL");
    end
    if (failed != 0) begin
      $error("scan_flush: FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_flush: PASS: %0d chains flushed in %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
