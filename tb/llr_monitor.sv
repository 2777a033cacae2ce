// LLR port checker: beat values, framing, order and per-symbol latency
`timescale 1ns/1ps

module llr_monitor #(
  parameter int FIRST_READ = 3
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        checking,
  input  logic        llr_valid,
  input  logic [39:0] llr_data
);

  localparam int MESSAGES = 8;

  int errors = 0;

  // Expected beats of the drain in progress, in emission order
  logic [39:0] expected [$];
  bit compare = 1;

  // Drain in progress
  bit active = 0;
  bit done = 0;
  longint exec_cycle = 0;
  int m = 12;
  logic [1:0] slot = '0;
  logic qam16 = 1'b0;
  int index = 0;
  longint previous_cycle = 0;
  longint end_cycle = 0;

  // A core reset is on its way: the drain may stop at any beat
  bit stop_expected = 0;

  // Latency of every symbol of the last drain, from its first numerator read to its last beat
  int latency [12];
  int latency_min = 0;
  int latency_max = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= MESSAGES) begin
      $display("BENCH ERROR %0t llr: %s", $time, text);
    end
  endtask

  // Expect a drain of slot_in executed in cycle exec_in
  function automatic void start(input longint exec_in, input int m_in, input logic [1:0] slot_in,
                                input logic qam16_in);
    exec_cycle = exec_in;
    m = m_in;
    slot = slot_in;
    qam16 = qam16_in;
    index = 0;
    active = 1;
    done = 0;
    stop_expected = 0;
    latency_min = 1 << 30;
    latency_max = 0;
  endfunction

  // A core reset ends the drain at once
  function automatic void abort();
    active = 0;
    expected.delete();
  endfunction

  function automatic void expect_stop();
    stop_expected = 1;
  endfunction

  function automatic logic [39:0] frame(input int i);
    int symbol;
    int offset;
    int position;
    logic [39:0] beat;

    symbol = i / m;
    offset = i % m;
    position = offset / 12 + (m / 12) * (offset % 12);
    beat = '0;
    beat[39] = i == 0;
    beat[38] = i == 12 * m - 1;
    beat[37] = qam16;
    beat[36:35] = slot;
    beat[34:31] = 4'(symbol);
    beat[30:24] = 7'(position);
    return beat;
  endfunction

  always @(posedge clk) begin
    longint now;
    logic [39:0] framing;
    int symbol;

    now = cycle + 1;
    if (checking && $isunknown(llr_valid)) begin
      fail("llr_valid unknown");
    end
    // Before the first reset has taken hold the outputs are undefined
    if (checking && llr_valid === 1'b1) begin
      if (!active) begin
        fail($sformatf("beat %h outside a drain", llr_data));
      end else begin
        framing = frame(index);
        if (llr_data[39:24] !== framing[39:24]) begin
          fail($sformatf("beat %0d is %h, framing %h expected", index, llr_data, framing[39:24]));
        end else if (compare && index < expected.size() && llr_data !== expected[index]) begin
          fail($sformatf("beat %0d is %h, %h expected", index, llr_data, expected[index]));
        end
        if (index > 0 && previous_cycle != now - 1) begin
          fail($sformatf("beat %0d is not in the cycle after the one before", index));
        end
        symbol = index / m;
        if ((index + 1) % m == 0) begin
          latency[symbol] = int'(now - (exec_cycle + FIRST_READ + longint'(symbol) * m));
          if (latency[symbol] < latency_min) begin
            latency_min = latency[symbol];
          end
          if (latency[symbol] > latency_max) begin
            latency_max = latency[symbol];
          end
        end
        previous_cycle = now;
        index++;
        if (index == 12 * m) begin
          active = 0;
          done = 1;
          end_cycle = now;
        end
      end
    end else if (active && index > 0 && llr_valid === 1'b0) begin
      if (!stop_expected) begin
        fail($sformatf("drain stopped after beat %0d", index));
      end
      active = 0;
    end
  end

endmodule
