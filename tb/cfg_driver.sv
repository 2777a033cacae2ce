// Register port requester, with its own clk_cfg
`timescale 1ns/1ps

module cfg_driver (
  input  logic        clk_core,
  input  longint      cycle,
  input  logic        rst_cfg_n,
  output logic        clk_cfg,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam realtime HALF_PERIOD = 2.0;
  localparam realtime PLACE_OFFSET = 0.3;
  localparam int ACK_TIMEOUT = 400;

  int errors = 0;

  // Execution cycle E of the latest request, and whether a register port reset cut it short
  longint exec_cycle = 0;
  bit cut = 0;

  // With hold_in_reset set, a register port reset leaves the request high with its
  // fields, and the access ends with the first acknowledge after the reset.
  bit hold_in_reset = 0;

  // clk_cfg runs free, except that an access placed on a given cycle holds it low
  // until the edge that registers the request falls 0.3 ns after a clk_core edge.
  bit hold = 0;
  realtime fall_time = 0;

  initial begin
    clk_cfg = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    #1.303;
    forever begin
      wait (!hold);
      clk_cfg = 1'b1;
      #(HALF_PERIOD);
      clk_cfg = 1'b0;
      fall_time = $realtime;
      #(HALF_PERIOD);
    end
  end

  // The edge that first sees the request registers it, and the core executes
  // it on the third clk_core edge after that one.
  bit request_seen = 0;

  always @(posedge clk_cfg) begin
    if (cfg_req && !request_seen) begin
      exec_cycle = cycle + 3;
    end
    request_seen = cfg_req;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR %0t cfg: %s", $time, text);
  endtask

  // One process performs every access, so that each call in the bench stays small.
  localparam int JOB_ACCESS = 0;
  localparam int JOB_RAISE = 1;
  localparam int JOB_LOWER = 2;

  bit job_busy = 0;
  int job_kind = JOB_ACCESS;
  bit job_we = 0;
  logic [15:0] job_addr = '0;
  logic [31:0] job_wdata = '0;
  longint job_at = 0;
  logic [31:0] job_rdata = '0;

  always begin
    wait (job_busy);
    if (job_kind != JOB_LOWER) begin
      serve_request();
    end
    if (job_kind != JOB_RAISE) begin
      serve_lower();
    end
    job_busy = 0;
  end

  // Raise a request and wait for its acknowledge. With job_at above zero the
  // access executes in exactly that clk_core cycle.
  task automatic serve_request();
    int waited;
    bit reset_seen;

    cut = 0;
    job_rdata = '0;
    @(negedge clk_cfg);
    if (job_at > 0) begin
      while (job_at - 3 - cycle > 8) begin
        @(negedge clk_cfg);
      end
      if (job_at - 3 - cycle < 3) begin
        fail($sformatf("cycle %0d cannot be met from cycle %0d", job_at, cycle));
      end
      hold = 1;
    end
    cfg_we = job_we;
    cfg_addr = job_addr;
    cfg_wdata = job_wdata;
    cfg_req = 1'b1;
    if (job_at > 0) begin
      wait (cycle >= job_at - 3);
      #(PLACE_OFFSET);
      if ($realtime - fall_time < HALF_PERIOD) begin
        fail("placed clk_cfg low phase too short");
      end
      hold = 0;
    end

    waited = 0;
    reset_seen = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (rst_cfg_n !== 1'b1) begin
        if (!hold_in_reset) begin
          cut = 1;
          cfg_req = 1'b0;
          return;
        end
        reset_seen = 1;
      end
    end while ((cfg_ack !== 1'b1 || (hold_in_reset && (!reset_seen || rst_cfg_n !== 1'b1))) && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", job_addr));
    end
    if (job_at > 0 && exec_cycle != job_at) begin
      fail($sformatf("access placed on cycle %0d registered for %0d", job_at, exec_cycle));
    end
    job_rdata = cfg_rdata;
  endtask

  // Lower the request and wait for the acknowledge to fall
  task automatic serve_lower();
    int waited;

    if (cut) begin
      return;
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (rst_cfg_n !== 1'b1) begin
        cut = 1;
        return;
      end
    end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b0) begin
      fail("acknowledge did not fall");
    end
  endtask

  // Fields of a request held through a register port reset may change while the pin
  // is low, since they need to be held only from its release.
  task automatic change_held_fields(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    if (!hold_in_reset || cfg_req !== 1'b1 || rst_cfg_n !== 1'b0) begin
      fail("held fields changed outside a register port reset");
    end
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    job_addr = addr;
  endtask

  task automatic run_job(input int kind, input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                         input longint at_cycle, output logic [31:0] rdata);
    job_kind = kind;
    job_we = we;
    job_addr = addr;
    job_wdata = wdata;
    job_at = at_cycle;
    job_busy = 1;
    wait (!job_busy);
    rdata = job_rdata;
  endtask

  // Raise a request and return once it is acknowledged, with the request still high
  task automatic request(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                         input longint at_cycle, output logic [31:0] rdata);
    run_job(JOB_RAISE, we, addr, wdata, at_cycle, rdata);
  endtask

  task automatic lower();
    logic [31:0] unused;

    run_job(JOB_LOWER, 0, '0, '0, 0, unused);
  endtask

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        input longint at_cycle, output logic [31:0] rdata);
    run_job(JOB_ACCESS, we, addr, wdata, at_cycle, rdata);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;

    run_job(JOB_ACCESS, 1'b1, addr, wdata, 0, unused);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    run_job(JOB_ACCESS, 1'b0, addr, '0, 0, rdata);
  endtask

  task automatic write_at(input logic [15:0] addr, input logic [31:0] wdata, input longint at_cycle);
    logic [31:0] unused;

    run_job(JOB_ACCESS, 1'b1, addr, wdata, at_cycle, unused);
  endtask

  task automatic read_at(input logic [15:0] addr, input longint at_cycle, output logic [31:0] rdata);
    run_job(JOB_ACCESS, 1'b0, addr, '0, at_cycle, rdata);
  endtask

endmodule
