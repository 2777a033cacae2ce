// Self-checking top-level testbench of pusch_rx
`timescale 1ns/1ps

module pusch_rx_tb;

  // Registers
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_COMMAND = 16'h0004;
  localparam logic [15:0] A_ERRORS = 16'h0008;
  localparam logic [15:0] A_STREAM_ERRORS = 16'h000c;
  localparam logic [15:0] A_DROPPED = 16'h0010;
  localparam logic [15:0] A_STATES = 16'h0014;
  localparam int R_CONFIG = 'h00;
  localparam int R_REPS = 'h04;
  localparam int R_NOISE = 'h08;
  localparam int R_THRESHOLD = 'h0c;
  localparam int R_STATUS = 'h10;
  localparam logic [31:0] ID_VALUE = 32'h50525801;

  // Commands
  localparam int OP_ARM = 1;
  localparam int OP_STOP = 2;
  localparam int OP_DRAIN = 3;
  localparam int OP_LOAD = 4;
  localparam int OP_STORE = 5;
  localparam int OP_SWAP = 6;

  // Slot states and ERRORS bits
  localparam int IDLE = 0;
  localparam int ACTIVE = 1;
  localparam int DRAINING = 2;
  localparam int CONTEXT = 3;
  localparam logic [31:0] E_REFUSED = 32'h1;
  localparam logic [31:0] E_LOAD = 32'h2;
  localparam logic [31:0] E_STREAM = 32'h4;
  localparam logic [31:0] E_DAMAGED = 32'h8;

  // Words of a case's params.hex
  localparam int P_CONFIG = 1;
  localparam int P_REPS = 2;
  localparam int P_NOISE = 3;
  localparam int P_THRESHOLD = 4;
  localparam int P_FRESH = 5;
  localparam int P_SUBFRAMES = 6;
  localparam int P_BEATS = 7;
  localparam int P_LLR_BEATS = 8;
  localparam int P_M = 9;
  localparam int P_STATUS = 10;
  localparam int P_DROPPED = 12;
  localparam int P_STREAM_ERRORS = 13;
  localparam int P_ERRORS = 14;

  localparam int IMAGE_BEATS = 415;
  localparam int SUBFRAME_BEATS = 1008;
  localparam int LATENCY = 180;
  // the drain's first read comes three cycles after the DRAIN executes
  localparam int FIRST_READ = 3;
  localparam int LATENCY_BOUND = 200;
  // an ACTIVE slot is free 7 cycles after its last beat, or 22 when its allocation ends at subcarrier 71
  localparam int ACTIVE_FREE = 7;
  localparam int ACTIVE_FREE_EDGE = 22;

  typedef logic [127:0] image_t [0:IMAGE_BEATS-1];

  // Clocks and resets
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic test_mode = 1'b0;
  logic checking = 1'b0;
  longint cycle = 0;
  real period_ns = 0.8889;
  realtime core_rise_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk_core) begin
        core_rise_time = $realtime;
      end
      clk_core = ~clk_core;
    end
  end

  // cycle counts the clk_core rising edges so far; a process woken by an edge
  // sees the count before it, so that edge ends cycle + 1.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Ports
  logic         clk_cfg;
  logic         elem_valid;
  logic         elem_ready;
  logic [127:0] elem_data;
  logic [15:0]  elem_tag;
  logic         llr_valid;
  logic [39:0]  llr_data;
  logic         ctx_ld_valid;
  logic         ctx_ld_ready;
  logic [127:0] ctx_ld_data;
  logic         ctx_ld_last;
  logic         ctx_st_valid;
  logic         ctx_st_ready;
  logic [127:0] ctx_st_data;
  logic         ctx_st_last;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  pusch_rx dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .elem_valid   (elem_valid),
    .elem_ready   (elem_ready),
    .elem_data    (elem_data),
    .elem_tag     (elem_tag),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .ctx_ld_valid (ctx_ld_valid),
    .ctx_ld_ready (ctx_ld_ready),
    .ctx_ld_data  (ctx_ld_data),
    .ctx_ld_last  (ctx_ld_last),
    .ctx_st_valid (ctx_st_valid),
    .ctx_st_ready (ctx_st_ready),
    .ctx_st_data  (ctx_st_data),
    .ctx_st_last  (ctx_st_last),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  cfg_driver u_cfg (
    .clk_core  (clk_core),
    .cycle     (cycle),
    .rst_cfg_n (rst_cfg_n),
    .clk_cfg   (clk_cfg),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  elem_driver u_elem (
    .clk        (clk_core),
    .cycle      (cycle),
    .elem_valid (elem_valid),
    .elem_ready (elem_ready),
    .elem_data  (elem_data),
    .elem_tag   (elem_tag)
  );

  ctx_load_driver u_load (
    .clk          (clk_core),
    .cycle        (cycle),
    .ctx_ld_valid (ctx_ld_valid),
    .ctx_ld_ready (ctx_ld_ready),
    .ctx_ld_data  (ctx_ld_data),
    .ctx_ld_last  (ctx_ld_last)
  );

  ctx_store_monitor u_store (
    .clk          (clk_core),
    .cycle        (cycle),
    .ctx_st_valid (ctx_st_valid),
    .ctx_st_ready (ctx_st_ready),
    .ctx_st_data  (ctx_st_data),
    .ctx_st_last  (ctx_st_last)
  );

  llr_monitor #(.FIRST_READ(FIRST_READ)) u_llr (
    .clk       (clk_core),
    .cycle     (cycle),
    .checking  (checking),
    .llr_valid (llr_valid),
    .llr_data  (llr_data)
  );

  protocol_checks u_checks (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .test_mode    (test_mode),
    .checking     (checking),
    .elem_valid   (elem_valid),
    .elem_ready   (elem_ready),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .ctx_ld_valid (ctx_ld_valid),
    .ctx_ld_ready (ctx_ld_ready),
    .ctx_st_valid (ctx_st_valid),
    .ctx_st_ready (ctx_st_ready),
    .ctx_st_data  (ctx_st_data),
    .ctx_st_last  (ctx_st_last),
    .cfg_ack      (cfg_ack)
  );

  // Test cases, one reader for each slot that a run may use at once
  case_data u_case0 ();
  case_data u_case1 ();
  case_data u_case2 ();
  case_data u_case3 ();

  // Verdict
  int errors = 0;
  string test = "";

  function automatic int total_errors();
    return errors + u_cfg.errors + u_llr.errors + u_checks.errors;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR %0t cycle %0d: %s", $time, cycle, text);
    end
  endtask

  task automatic finish_run();
    int total;

    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, total);
    end
    $finish;
  endtask

  // A wait that runs out ends the run at once, so that a hang costs little time.
  bit stopped = 0;

  task automatic fatal(input string text);
    fail(text);
    stopped = 1;
    wait (0);
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Register access
  function automatic logic [15:0] slot_reg(input int slot, input int offset);
    return 16'(16'h0100 + 32 * slot + offset);
  endfunction

  function automatic logic [31:0] command_word(input int op, input int slot, input bit fresh);
    return 32'(op) | (32'(slot) << 4) | (32'(fresh) << 8);
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    u_cfg.write(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    u_cfg.read(addr, data);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;

    u_cfg.read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, %h expected (mask %h)", what, addr, value, expected, mask));
    end
  endtask

  // A command; exec is the cycle in which it executed
  task automatic command(input int op, input int slot, input bit fresh, output longint exec);
    u_cfg.write(A_COMMAND, command_word(op, slot, fresh));
    exec = u_cfg.exec_cycle;
  endtask

  task automatic command_at(input int op, input int slot, input bit fresh, input longint at);
    u_cfg.write_at(A_COMMAND, command_word(op, slot, fresh), at);
  endtask

  task automatic slot_status(input int slot, output logic [31:0] value);
    u_cfg.read(slot_reg(slot, R_STATUS), value);
  endtask

  function automatic int state_of(input logic [31:0] status);
    return int'(status[1:0]);
  endfunction

  task automatic expect_state(input int slot, input int state, input string what);
    logic [31:0] value;

    slot_status(slot, value);
    if (value[1:0] !== 2'(state)) begin
      fail($sformatf("%s: slot %0d in state %0d, %0d expected (STATUS %h)", what, slot, value[1:0], state, value));
    end
  endtask

  // Wait until the slot is IDLE and not busy
  task automatic wait_idle(input int slot, input int most_cycles, input string what);
    logic [31:0] value;
    longint start;

    start = cycle;
    forever begin
      slot_status(slot, value);
      if (value[2:0] === 3'b000) begin
        break;
      end
      if (cycle - start > most_cycles) begin
        fatal($sformatf("%s: slot %0d not idle after %0d cycles (STATUS %h)", what, slot, most_cycles, value));
      end
    end
  endtask

  // Read ERRORS, compare it, and clear what was set
  task automatic expect_errors(input logic [31:0] expected, input string what);
    logic [31:0] value;

    reg_read(A_ERRORS, value);
    if (value[3:0] !== expected[3:0]) begin
      fail($sformatf("%s: ERRORS reads %h, %h expected", what, value, expected));
    end
    if (value[3:0] != 0) begin
      reg_write(A_ERRORS, {28'd0, value[3:0]});
    end
  endtask

  // Images
  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // A random image whose header has the given progress and random unused bits
  function automatic image_t random_image(input logic [15:0] header);
    image_t image;

    image[0] = {$urandom(), $urandom(), $urandom(), $urandom()};
    image[0][15:0] = header;
    for (int i = 1; i < IMAGE_BEATS; i++) begin
      image[i] = random_word();
    end
    return image;
  endfunction

  // What a store gives back of a loaded image
  function automatic image_t stored_form(input image_t image);
    image_t result;

    result = image;
    result[0] = {112'd0, image[0][15:0]};
    return result;
  endfunction

  task automatic push_image(input image_t image);
    for (int i = 0; i < IMAGE_BEATS; i++) begin
      u_load.push(i == IMAGE_BEATS - 1, image[i]);
    end
  endtask

  // Wait for a number of store beats
  task automatic wait_store_beats(input int beats, input int most_cycles, input string what);
    longint start;

    start = cycle;
    while (u_store.taken.size() < beats) begin
      step(1);
      if (cycle - start > most_cycles) begin
        fatal($sformatf("%s: %0d of %0d store beats after %0d cycles", what, u_store.taken.size(), beats, most_cycles));
      end
    end
  endtask

  task automatic wait_load_taken(input int most_cycles, input string what);
    longint start;

    start = cycle;
    while (u_load.pending() > 0) begin
      step(1);
      if (cycle - start > most_cycles) begin
        fatal($sformatf("%s: %0d load beats not taken after %0d cycles", what, u_load.pending(), most_cycles));
      end
    end
  endtask

  task automatic compare_store(input image_t expected, input string what);
    int wrong;

    wrong = 0;
    if (u_store.taken.size() != IMAGE_BEATS) begin
      fail($sformatf("%s: %0d store beats, %0d expected", what, u_store.taken.size(), IMAGE_BEATS));
    end
    for (int i = 0; i < IMAGE_BEATS && i < u_store.taken.size(); i++) begin
      if (u_store.taken[i][127:0] !== expected[i] || u_store.taken[i][128] !== (i == IMAGE_BEATS - 1)) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: store beat %0d is %0b %h, %0b %h expected", what, i,
                         u_store.taken[i][128], u_store.taken[i][127:0], i == IMAGE_BEATS - 1, expected[i]));
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: %0d store beats wrong in all", what, wrong));
    end
  endtask

  // LOAD an image into an IDLE slot and check its STATUS
  task automatic load_image(input int slot, input image_t image, input int gap_percent, input string what);
    longint exec;
    logic [31:0] status;

    u_load.gap_percent = gap_percent;
    command(OP_LOAD, slot, 0, exec);
    push_image(image);
    wait_load_taken(IMAGE_BEATS * 8 + 200, what);
    wait_idle(slot, 200, what);
    slot_status(slot, status);
    if (status[3] !== 1'b1 || status[7:5] !== image[0][14:12] || status[9] !== image[0][15]
        || status[27:16] !== image[0][11:0]) begin
      fail($sformatf("%s: STATUS %h after loading header %h", what, status, image[0][15:0]));
    end
  endtask

  // STORE a slot and compare the image word by word
  task automatic store_image(input int slot, input image_t expected, input int ready_percent, input string what);
    longint exec;

    u_store.clear();
    u_store.ready_percent = ready_percent;
    command(OP_STORE, slot, 0, exec);
    wait_store_beats(IMAGE_BEATS, IMAGE_BEATS * 400 / ready_percent + 400, what);
    wait_idle(slot, 200, what);
    compare_store(expected, what);
    if (u_store.taken.size() != IMAGE_BEATS) begin
      fail($sformatf("%s: store sent %0d beats", what, u_store.taken.size()));
    end
  endtask

  // SWAP: store the slot's image and load another in one pass
  task automatic swap_image(input int slot, input image_t image, input image_t expected,
                            input int gap_percent, input int ready_percent, input string what);
    longint exec;
    logic [31:0] status;

    u_store.clear();
    u_store.ready_percent = ready_percent;
    u_load.gap_percent = gap_percent;
    command(OP_SWAP, slot, 0, exec);
    push_image(image);
    wait_store_beats(IMAGE_BEATS, IMAGE_BEATS * 800 / ready_percent + 800, what);
    wait_load_taken(IMAGE_BEATS * 800 / ready_percent + 800, what);
    wait_idle(slot, 200, what);
    compare_store(expected, what);
    slot_status(slot, status);
    if (status[3] !== 1'b1 || status[7:5] !== image[0][14:12] || status[9] !== image[0][15]
        || status[27:16] !== image[0][11:0]) begin
      fail($sformatf("%s: STATUS %h after swapping in header %h", what, status, image[0][15:0]));
    end
  endtask

  // Configuration
  function automatic logic [31:0] config_word(input int nprb, input int start0, input int start1,
                                              input bit qam16, input int k, input int shift);
    return 32'(nprb) | (32'(start0) << 3) | (32'(start1) << 6) | (32'(qam16) << 9) | (32'(k) << 10) | (32'(shift) << 13);
  endfunction

  task automatic configure(input int slot, input logic [31:0] config_value, input logic [31:0] reps,
                           input logic [31:0] noise, input logic [31:0] threshold);
    reg_write(slot_reg(slot, R_CONFIG), config_value);
    reg_write(slot_reg(slot, R_REPS), reps);
    reg_write(slot_reg(slot, R_NOISE), noise);
    reg_write(slot_reg(slot, R_THRESHOLD), threshold);
  endtask

  // DRAIN a slot and check its LLR beats, their framing and every symbol's latency.
  // With compare low only framing and timing are checked.
  task automatic drain_slot(input int slot, input int m, input bit qam16, input bit compare,
                            input string what, output int latency);
    logic [31:0] unused;
    longint last_cycle;

    u_llr.compare = compare;
    u_cfg.request(1'b1, A_COMMAND, command_word(OP_DRAIN, slot, 0), 0, unused);
    u_llr.start(u_cfg.exec_cycle, m, 2'(slot), qam16);
    u_cfg.lower();
    last_cycle = u_cfg.exec_cycle + FIRST_READ + 11 * m + LATENCY_BOUND + 20;
    while (!u_llr.done && u_llr.active) begin
      step(1);
      if (cycle > last_cycle) begin
        fatal($sformatf("%s: drain of slot %0d gave %0d of %0d beats", what, slot, u_llr.index, 12 * m));
      end
    end
    if (!u_llr.done) begin
      fatal($sformatf("%s: drain of slot %0d broke off", what, slot));
    end
    latency = u_llr.latency_max;
    if (u_llr.latency_min != u_llr.latency_max) begin
      fail($sformatf("%s: symbol latency varies from %0d to %0d at M = %0d", what, u_llr.latency_min, u_llr.latency_max, m));
    end
    if (u_llr.latency_max > LATENCY_BOUND || u_llr.latency_max != LATENCY) begin
      fail($sformatf("%s: symbol latency %0d at M = %0d, %0d stated", what, u_llr.latency_max, m, LATENCY));
    end
    if (u_llr.end_cycle != u_cfg.exec_cycle + FIRST_READ + 11 * m + LATENCY) begin
      fail($sformatf("%s: last beat in cycle E + %0d, E + %0d stated", what, u_llr.end_cycle - u_cfg.exec_cycle,
                     FIRST_READ + 11 * m + LATENCY));
    end
    u_llr.expected.delete();
    wait_idle(slot, 200, what);
  endtask

  // Element stream
  task automatic wait_stream(input int most_cycles, input string what);
    longint start;

    start = cycle;
    while (u_elem.pending() > 0) begin
      step(1);
      if (cycle - start > most_cycles) begin
        fatal($sformatf("%s: %0d element beats not taken after %0d cycles", what, u_elem.pending(), most_cycles));
      end
    end
  endtask

  // A subframe of random samples
  task automatic push_subframe(input int slot, input int hop, input int symbols);
    for (int symbol = 0; symbol < symbols; symbol++) begin
      for (int sc = 0; sc < 72; sc++) begin
        u_elem.push({2'b00, 1'(hop), 2'(slot), 4'(symbol), 7'(sc)}, random_word());
      end
    end
  endtask

  // Cases, one reader for each slot
  task automatic read_case(input int slot, input string name);
    case (slot)
      0: u_case0.read(name);
      1: u_case1.read(name);
      2: u_case2.read(name);
      default: u_case3.read(name);
    endcase
  endtask

  function automatic logic [31:0] case_param(input int slot, input int index);
    case (slot)
      0: return u_case0.params[index];
      1: return u_case1.params[index];
      2: return u_case2.params[index];
      default: return u_case3.params[index];
    endcase
  endfunction

  function automatic logic [127:0] case_image(input int slot, input int index);
    case (slot)
      0: return u_case0.image[index];
      1: return u_case1.image[index];
      2: return u_case2.image[index];
      default: return u_case3.image[index];
    endcase
  endfunction

  function automatic logic [127:0] case_stored(input int slot, input int index);
    case (slot)
      0: return u_case0.stored[index];
      1: return u_case1.stored[index];
      2: return u_case2.stored[index];
      default: return u_case3.stored[index];
    endcase
  endfunction

  function automatic logic [143:0] case_beat(input int slot, input int index);
    case (slot)
      0: return u_case0.beat(index, 2'(slot));
      1: return u_case1.beat(index, 2'(slot));
      2: return u_case2.beat(index, 2'(slot));
      default: return u_case3.beat(index, 2'(slot));
    endcase
  endfunction

  function automatic logic [39:0] case_llr(input int slot, input int index);
    case (slot)
      0: return u_case0.llr_beat(index, 2'(slot));
      1: return u_case1.llr_beat(index, 2'(slot));
      2: return u_case2.llr_beat(index, 2'(slot));
      default: return u_case3.llr_beat(index, 2'(slot));
    endcase
  endfunction

  function automatic int case_subframes(input int slot);
    case (slot)
      0: return u_case0.starts.size();
      1: return u_case1.starts.size();
      2: return u_case2.starts.size();
      default: return u_case3.starts.size();
    endcase
  endfunction

  // First beat of subframe n of the case, or its beat count past the last one
  function automatic int case_start(input int slot, input int n);
    if (n >= case_subframes(slot)) begin
      return int'(case_param(slot, P_BEATS));
    end
    case (slot)
      0: return u_case0.starts[n];
      1: return u_case1.starts[n];
      2: return u_case2.starts[n];
      default: return u_case3.starts[n];
    endcase
  endfunction

  task automatic case_picture(input int slot, output image_t image);
    for (int i = 0; i < IMAGE_BEATS; i++) begin
      image[i] = case_image(slot, i);
    end
  endtask

  task automatic case_result(input int slot, output image_t image);
    for (int i = 0; i < IMAGE_BEATS; i++) begin
      image[i] = case_stored(slot, i);
    end
  endtask

  function automatic int case_m(input int slot);
    return int'(case_param(slot, P_M));
  endfunction

  function automatic bit case_qam16(input int slot);
    return case_param(slot, P_CONFIG)[9];
  endfunction

  // Read a case for a slot, configure the slot, load its image and ARM it.
  // A case without subframes is drained as loaded, with no ARM.
  task automatic case_setup(input int slot, input string name, input int gap_percent);
    image_t image;
    longint exec;

    read_case(slot, name);
    configure(slot, case_param(slot, P_CONFIG), case_param(slot, P_REPS),
              case_param(slot, P_NOISE), case_param(slot, P_THRESHOLD));
    case_picture(slot, image);
    load_image(slot, image, gap_percent, name);
    if (case_param(slot, P_SUBFRAMES) != 0) begin
      command(OP_ARM, slot, case_param(slot, P_FRESH)[0], exec);
    end
  endtask

  // Queue subframes first to first + count - 1 of the slot's case
  task automatic case_push(input int slot, input int first, input int count);
    logic [143:0] word;

    for (int i = case_start(slot, first); i < case_start(slot, first + count); i++) begin
      word = case_beat(slot, i);
      u_elem.push(word[143:128], word[127:0]);
    end
  endtask

  // Subframes of several cases, one from each in turn
  task automatic case_push_interleaved(input int slots [$]);
    int most;

    most = 0;
    foreach (slots[i]) begin
      if (case_subframes(slots[i]) > most) begin
        most = case_subframes(slots[i]);
      end
    end
    for (int n = 0; n < most; n++) begin
      foreach (slots[i]) begin
        if (n < case_subframes(slots[i])) begin
          case_push(slots[i], n, 1);
        end
      end
    end
  endtask

  // A command that must be refused, checked on ERRORS.refused alone so that other
  // error bits of the case stay for its own check
  task automatic expect_refused_alone(input int op, input int slot, input bit fresh, input string what);
    longint exec;
    logic [31:0] status_before;
    logic [31:0] value;

    reg_write(A_ERRORS, E_REFUSED);
    slot_status(slot, status_before);
    command(op, slot, fresh, exec);
    reg_read(A_ERRORS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("%s: accepted, refusal expected", what));
    end
    reg_write(A_ERRORS, E_REFUSED);
    slot_status(slot, value);
    if ((value & 32'h0fff_03ff) !== (status_before & 32'h0fff_03ff)) begin
      fail($sformatf("%s: STATUS went from %h to %h", what, status_before, value));
    end
  endtask

  // Once the slot's subframes are in: STATUS, then DRAIN against llr.hex, then STORE
  // against store.hex. A case without LLR beats has a damaged image: DRAIN and ARM
  // without fresh must be refused.
  task automatic case_check(input int slot, input string name, input int most_cycles, output int latency);
    image_t image;
    logic [31:0] status;

    wait_idle(slot, most_cycles, name);
    slot_status(slot, status);
    if ((status & 32'h0fff_03ff) !== case_param(slot, P_STATUS)) begin
      fail($sformatf("%s: STATUS %h, %h expected", name, status, case_param(slot, P_STATUS)));
    end
    if (case_param(slot, P_LLR_BEATS) == 0) begin
      expect_refused_alone(OP_DRAIN, slot, 1'b0, {name, ": DRAIN of a damaged image"});
      expect_refused_alone(OP_ARM, slot, 1'b0, {name, ": ARM without fresh of a damaged image"});
      latency = LATENCY;
    end else begin
      for (int i = 0; i < int'(case_param(slot, P_LLR_BEATS)); i++) begin
        u_llr.expected.push_back(case_llr(slot, i));
      end
      drain_slot(slot, case_m(slot), case_qam16(slot), 1'b1, name, latency);
    end
    case_result(slot, image);
    store_image(slot, image, 100, name);
  endtask

  // The counters and error bits that a case run alone leaves, cleared after the check
  task automatic expect_case_counters(input int slot, input string name);
    expect_reg(A_STREAM_ERRORS, case_param(slot, P_STREAM_ERRORS), 32'hffff, name);
    expect_reg(A_DROPPED, case_param(slot, P_DROPPED), 32'hffff, name);
    expect_errors(case_param(slot, P_ERRORS), name);
    reg_write(A_STREAM_ERRORS, 0);
    reg_write(A_DROPPED, 0);
  endtask

  // A whole case on one slot
  task automatic run_case(input int slot, input string name, output int latency);
    case_setup(slot, name, 0);
    case_push(slot, 0, case_subframes(slot));
    wait_stream(case_subframes(slot) * 2200 + 100, name);
    case_check(slot, name, 400, latency);
  endtask

  // Sizes: every allocation size, both modulations, k of 0 and 3, and the
  // latency of every symbol at every size
  task automatic test_sizes();
    string names [$];
    int slots [$];
    int latency;
    int common;

    common = -1;
    for (int group = 0; group < 2; group++) begin
      names.delete();
      slots.delete();
      for (int n = 4 * group + 1; n <= 6 && n <= 4 * group + 4; n++) begin
        names.push_back($sformatf("size%0d", n));
        slots.push_back((n + 1) % 4);
      end
      foreach (names[i]) begin
        case_setup(slots[i], names[i], 0);
      end
      case_push_interleaved(slots);
      wait_stream(u_elem.pending() * 3 + 100, "sizes");
      foreach (names[i]) begin
        case_check(slots[i], names[i], 400, latency);
        $display("FIGURE latency_M%0d %0d", case_m(slots[i]), latency);
        if (common >= 0 && latency != common) begin
          fail($sformatf("latency %0d at M = %0d differs from %0d at other sizes", latency, case_m(slots[i]), common));
        end
        if (latency > common) begin
          common = latency;
        end
      end
    end
    $display("FIGURE latency_cycles %0d", common);

    // Images drained as loaded, with chosen numerators and denominators and an LLR
    // shift of 0, so that low-order errors of the drain's arithmetic show
    names = '{"drain_fine", "drain_coarse", "drain_noise", "drain_first"};
    slots = '{1, 3, 0, 2};
    foreach (names[i]) begin
      case_setup(slots[i], names[i], 0);
      case_check(slots[i], names[i], 400, latency);
      if (latency != common) begin
        fail($sformatf("%s: latency %0d at M = %0d differs from %0d at other sizes", names[i], latency,
                       case_m(slots[i]), common));
      end
    end
    expect_errors(0, "sizes");
    expect_reg(A_STREAM_ERRORS, 0, 32'hffff, "sizes");
    expect_reg(A_DROPPED, 0, 32'hffff, "sizes");
  endtask

  // Hopping: fresh ARM with hop 1 first used late, ARM without fresh, and saturation
  task automatic test_hopping();
    int slots [$];
    int latency;

    case_setup(3, "hop_fresh", 0);
    case_setup(0, "continue", 0);
    case_setup(1, "saturate", 0);
    slots = '{3, 0, 1};
    case_push_interleaved(slots);
    wait_stream(u_elem.pending() * 3 + 100, "hopping");
    case_check(3, "hop_fresh", 400, latency);
    case_check(0, "continue", 400, latency);
    case_check(1, "saturate", 400, latency);

    // A repetition count of 40, continued from a header at 39, and 32 repetitions
    // of a steady channel whose denominators would saturate without the shift
    run_case(3, "reps_many", latency);
    run_case(2, "steady_reps", latency);
    expect_errors(0, "hopping");
    expect_reg(A_STREAM_ERRORS, 0, 32'hffff, "hopping");
    expect_reg(A_DROPPED, 0, 32'hffff, "hopping");
  endtask

  // Sustained two-slot workload at 6 PRB: slot 0 drains and stores while slot 1 streams
  task automatic test_workload();
    int slots [$];
    int latency;
    longint longest;
    longint drain_longest;
    longint interval;

    case_setup(0, "workload0", 0);
    case_setup(1, "workload1", 0);
    u_elem.open_cycles.delete();
    slots = '{0, 1};
    case_push_interleaved(slots);

    drain_longest = 0;
    case_check(0, "workload0", 20000, latency);
    drain_longest = u_llr.end_cycle - (u_llr.exec_cycle + FIRST_READ);
    wait_stream(u_elem.pending() * 3 + 100, "workload");
    case_check(1, "workload1", 400, latency);
    if (u_llr.end_cycle - (u_llr.exec_cycle + FIRST_READ) > drain_longest) begin
      drain_longest = u_llr.end_cycle - (u_llr.exec_cycle + FIRST_READ);
    end

    // The first subframe also fills the input path, so the figure is taken from the second on
    longest = 0;
    for (int i = 2; i < u_elem.open_cycles.size(); i++) begin
      interval = u_elem.open_cycles[i] - u_elem.open_cycles[i - 1];
      if (interval > longest) begin
        longest = interval;
      end
    end
    if (u_elem.open_cycles.size() != 8) begin
      fail($sformatf("workload: %0d subframes opened, 8 sent", u_elem.open_cycles.size()));
    end
    if (longest > 2052) begin
      fail($sformatf("workload: a subframe took %0d cycles with elem_valid held high, 2052 stated", longest));
    end
    $display("FIGURE subframe_cycles %0d", longest);
    $display("FIGURE drain_cycles %0d", drain_longest);
    expect_errors(0, "workload");
    expect_reg(A_STREAM_ERRORS, 0, 32'hffff, "workload");
    expect_reg(A_DROPPED, 0, 32'hffff, "workload");
  endtask

  // Broken: the model's broken cases, then stream errors and drops counted by the rules of the interface
  task automatic push_beats(input int slot, input int hop, input int first, input int count);
    int symbol;
    int sc;

    for (int i = first; i < first + count; i++) begin
      symbol = i / 72;
      sc = i % 72;
      u_elem.push({2'b00, 1'(hop), 2'(slot), 4'(symbol), 7'(sc)}, random_word());
    end
  endtask

  // A cut in data symbol 6 of a slot whose accumulators hold earlier repetitions.
  // The cut damages the image: the slot stops at once, drops the closing subframe,
  // refuses DRAIN and ARM without fresh, and keeps the damage through STORE and
  // LOAD until ARM with fresh, after which a clean run drains bit-exact.
  task automatic test_damaged_numerators();
    image_t image;
    image_t stored;
    int latency;
    int cut_beats;
    longint exec;
    longint base;
    longint last_cycle;
    longint stated;
    logic [31:0] status;

    // Two passes: STATUS is read one cycle before the stated end of the busy
    // interval and then in its first cycle. The last beat of the cut subframe
    // (subcarrier 29 of data symbol 6) lies inside the allocation, and the beat
    // that breaks it comes within 15 cycles, so the interval ends 22 cycles after
    // that last beat.
    cut_beats = 8 * 72 + 30;
    for (int pass = 0; pass < 2; pass++) begin
      case_setup(2, "damaged_numerators", 0);
      slot_status(2, status);
      if (status[1:0] !== 2'(ACTIVE) || status[9] !== 1'b0 || status[5] !== 1'b0) begin
        fail($sformatf("damaged numerators: STATUS %h before the cut, ACTIVE with old accumulators expected", status));
      end
      if (case_start(2, 1) != cut_beats || case_param(2, P_DROPPED) != SUBFRAME_BEATS) begin
        fail("damaged numerators: the case is not a cut in data symbol 6 closed by a dropped subframe");
      end
      base = u_elem.taken;
      case_push(2, 0, 2);
      while (u_elem.taken < base + cut_beats) begin
        step(1);
      end
      last_cycle = u_elem.last_taken_cycle;
      stated = last_cycle + ACTIVE_FREE_EDGE;
      u_cfg.read_at(slot_reg(2, R_STATUS), stated - 1 + pass, status);
      if (pass == 0 && status[2:0] === 3'b000) begin
        fail($sformatf("damaged numerators: STATUS %h in cycle %0d after the last beat of the cut subframe, busy expected",
                       status, ACTIVE_FREE_EDGE - 1));
      end
      if (pass == 1 && (status[2:0] !== 3'b000 || status[9] !== 1'b1 || status[4] !== 1'b1)) begin
        fail($sformatf("damaged numerators: STATUS %h in cycle %0d after the last beat of the cut subframe, IDLE, free, broken and damaged expected",
                       status, ACTIVE_FREE_EDGE));
      end
      if (u_elem.open_cycles.size() == 0 || u_elem.open_cycles[$] - last_cycle > 15 || u_elem.open_cycles[$] < last_cycle) begin
        fail("damaged numerators: the closing subframe did not open within 15 cycles of the cut");
      end
      wait_stream(SUBFRAME_BEATS * 3 + 100, "damaged numerators");
      step(20);
      expect_case_counters(2, "damaged numerators");
    end

    // Refused, stored with the damaged bit, loaded again still damaged
    case_check(2, "damaged numerators", 400, latency);
    case_result(2, stored);
    if (stored[0][15] !== 1'b1) begin
      fail("damaged numerators: store.hex has no damaged bit in its header");
    end
    read_case(2, "rearm");
    case_picture(2, image);
    for (int i = 0; i < IMAGE_BEATS; i++) begin
      if (image[i] !== stored[i]) begin
        fail($sformatf("rearm: beat %0d of its image differs from the stored image of damaged_numerators", i));
        break;
      end
    end
    configure(2, case_param(2, P_CONFIG), case_param(2, P_REPS), case_param(2, P_NOISE), case_param(2, P_THRESHOLD));
    load_image(2, stored, 10, "damaged image loaded again");
    expect_refused_alone(OP_DRAIN, 2, 1'b0, "DRAIN of a damaged image loaded again");
    expect_refused_alone(OP_ARM, 2, 1'b0, "ARM without fresh of a damaged image loaded again");
    expect_errors(0, "damaged image loaded again");

    // ARM with fresh clears the damage, and a clean run drains bit-exact
    command(OP_ARM, 2, 1'b1, exec);
    expect_errors(0, "ARM with fresh of a damaged image");
    slot_status(2, status);
    if (status[1:0] !== 2'(ACTIVE) || status[9] !== 1'b0 || status[4] !== 1'b0 || status[7:5] !== 3'b111) begin
      fail($sformatf("ARM with fresh of a damaged image: STATUS %h", status));
    end
    case_push(2, 0, case_subframes(2));
    wait_stream(case_subframes(2) * 2200 + 100, "rearm");
    case_check(2, "rearm", 400, latency);
    expect_case_counters(2, "rearm");
  endtask

  task automatic test_broken();
    int latency;
    image_t image;
    longint exec;
    longint base;
    logic [31:0] status;

    // Harmless cuts: fresh accumulators in data symbol 2, a fresh hop after its first DMRS symbol
    run_case(1, "broken", latency);
    expect_case_counters(1, "broken");
    run_case(0, "harmless_hop", latency);
    expect_case_counters(0, "harmless_hop");

    // Damaging cuts: numerators and estimates, an estimate alone after the first DMRS symbol
    run_case(1, "broken_continue", latency);
    expect_case_counters(1, "broken_continue");
    run_case(3, "damaged_estimate", latency);
    expect_case_counters(3, "damaged_estimate");
    test_damaged_numerators();

    // Slot 0 takes every kind of broken subframe; slot 3 is IDLE and drops.
    // The errors come while everything is fresh, and the later cuts write
    // nothing that holds an accumulation, so none damages the image.
    image = random_image(16'h7000);
    configure(0, config_word(2, 1, 3, 0, 2, 0), 100, 0, 0);
    load_image(0, image, 0, "broken stream");
    command(OP_ARM, 0, 1, exec);

    // truncated after symbol 9 by the next subframe
    push_beats(0, 0, 0, 720);
    // subcarrier 72 in symbol 3, and the rest of the subframe discarded without a count
    push_beats(0, 0, 0, 216 + 10);
    u_elem.push({2'b00, 1'b0, 2'd0, 4'd3, 7'd72}, random_word());
    push_beats(0, 0, 216 + 11, 30);
    // symbol 14 where symbol 2 should start
    push_beats(0, 1, 0, 144);
    u_elem.push({2'b00, 1'b1, 2'd0, 4'd14, 7'd0}, random_word());
    // subcarrier 5 of symbol 4 left out
    push_beats(0, 0, 0, 288 + 5);
    push_beats(0, 0, 288 + 6, 20);
    // a beat of the other hop inside the subframe
    push_beats(0, 0, 0, 400);
    push_beats(0, 1, 400, 1);
    push_beats(0, 0, 401, 10);
    // a beat of another slot inside the subframe
    push_beats(0, 1, 0, 500);
    push_beats(3, 1, 500, 1);
    // reserved bits set
    push_beats(0, 1, 0, 50);
    u_elem.push({2'b10, 1'b1, 2'd0, 4'd0, 7'd50}, random_word());
    // a whole subframe for IDLE slot 3, counted as dropped
    push_beats(3, 0, 0, SUBFRAME_BEATS);
    // a complete subframe on hop 0
    push_beats(0, 0, 0, SUBFRAME_BEATS);
    // hop 1, still fresh, cut in its second DMRS symbol
    push_beats(0, 1, 0, 72 + 40);
    // hop 0, not fresh, cut before its allocation starts at subcarrier 12
    push_beats(0, 0, 0, 10);
    // a complete subframe on hop 1
    push_beats(0, 1, 0, SUBFRAME_BEATS);
    // beats while no subframe is open, discarded without a count
    push_beats(0, 0, 300, 40);
    wait_stream(u_elem.pending() * 3 + 100, "broken stream");
    step(40);

    expect_reg(A_STREAM_ERRORS, 6, 32'hffff, "broken stream");
    expect_reg(A_DROPPED, SUBFRAME_BEATS, 32'hffff, "broken stream");
    expect_errors(E_STREAM, "broken stream");
    slot_status(0, status);
    if (status[1:0] !== 2'(ACTIVE) || status[4] !== 1'b1 || status[9] !== 1'b0 || status[27:16] !== 12'd2
        || status[7:5] !== 3'b000) begin
      fail($sformatf("broken stream: STATUS %h, ACTIVE, broken, not damaged, both hops used and 2 repetitions expected",
                     status));
    end

    // STOP with no subframe in progress ends at once
    command(OP_STOP, 0, 0, exec);
    wait_idle(0, 400, "broken stream");
    expect_errors(0, "broken stream");

    // Counters clear on a write
    reg_write(A_STREAM_ERRORS, 32'h1234);
    reg_write(A_DROPPED, 32'h1234);
    expect_reg(A_STREAM_ERRORS, 0, 32'hffff, "STREAM_ERRORS written");
    expect_reg(A_DROPPED, 0, 32'hffff, "DROPPED written");

    // STOP during a subframe ends after it, and a subframe broken by an error ends it too
    command(OP_ARM, 0, 1, exec);
    base = u_elem.taken;
    push_beats(0, 0, 0, 600);
    u_elem.push({2'b01, 1'b0, 2'd0, 4'd8, 7'd24}, random_word());
    while (u_elem.taken < base + 100) begin
      step(1);
    end
    command(OP_STOP, 0, 0, exec);
    slot_status(0, status);
    if (status[1:0] !== 2'(ACTIVE) || status[8] !== 1'b1) begin
      fail($sformatf("STOP: STATUS %h, ACTIVE with stop pending expected", status));
    end
    wait_stream(3000, "stop");
    wait_idle(0, 400, "stop");
    slot_status(0, status);
    if (status[4] !== 1'b1 || status[27:16] !== 12'd0 || status[8] !== 1'b0 || status[7:5] !== 3'b111
        || status[9] !== 1'b0) begin
      fail($sformatf("stop: STATUS %h, broken, fresh and no repetition expected", status));
    end
    expect_errors(E_STREAM, "stop");
    expect_reg(A_STREAM_ERRORS, 1, 32'hffff, "stop");
  endtask

  // Cuts just after the DMRS symbols. A subframe of hop 1 is cut after symbol 1,
  // subcarrier 71, with 0 to 3 beats of symbol 2 sent, by the first beat of a whole
  // subframe of hop 0 of the same slot or of another ACTIVE slot, or by a malformed
  // beat with that first beat right behind it. elem_valid stays low for 0 to 14
  // cycles in front of the breaking beat. Every slot is loaded from case dmrs_cut,
  // whose hop 1 is fresh, so each cut is harmless, and its whole subframe
  // accumulates onto two repetitions and must leave the case's stored image.
  localparam int CUT_SAME = 0;
  localparam int CUT_OTHER = 1;
  localparam int CUT_MALFORMED = 2;
  localparam int CUT_GAPS = 15;
  localparam int DMRS_BEATS = 144;
  localparam int CUT_DATA_BEATS = 3;
  // Slot 3 has its subframes cut by others, and slots 0 to 2 take the whole subframes in turn
  localparam int CUT_SLOT = 3;
  localparam int CUT_POOL = 3;

  typedef struct {
    int kind;
    int data_beats;
    int gap;
    int slot;
    longint end_beat;
  } cut_t;

  // Each cut is named as its breaking beat is taken, which places an assertion of the design
  string cut_names [$];
  int cuts_named = 0;

  always @(posedge clk_core) begin
    while (cuts_named < cut_names.size() && cuts_named < u_elem.paused_cycles.size()) begin
      $display("cuts: %s, breaking beat taken in cycle %0d", cut_names[cuts_named], u_elem.paused_cycles[cuts_named]);
      cuts_named++;
    end
  end

  function automatic string cut_way(input int kind);
    case (kind)
      CUT_SAME: return "by the same slot";
      CUT_OTHER: return "by another slot";
      default: return "by a malformed beat";
    endcase
  endfunction

  function automatic string cut_name(input cut_t cut);
    return $sformatf("cut %s, %0d data beats, gap %0d", cut_way(cut.kind), cut.data_beats, cut.gap);
  endfunction

  task automatic push_cut(input cut_t cut);
    logic [143:0] word;
    logic [15:0] tag;
    int cut_slot;
    int first;

    cut_slot = cut.kind == CUT_OTHER ? CUT_SLOT : cut.slot;
    for (int i = 0; i < DMRS_BEATS + cut.data_beats; i++) begin
      word = case_beat(cut_slot, i);
      u_elem.push(word[143:128], word[127:0]);
    end

    // a reserved bit on the beat that was due next
    if (cut.kind == CUT_MALFORMED) begin
      word = case_beat(cut_slot, DMRS_BEATS - 1);
      tag = word[143:128];
      tag[14] = 1'b1;
      tag[10:0] = {4'd2, 7'(cut.data_beats)};
      u_elem.push_after(tag, random_word(), cut.gap);
    end

    first = case_start(cut.slot, 1);
    for (int i = first; i < case_start(cut.slot, 2); i++) begin
      word = case_beat(cut.slot, i);
      if (i == first && cut.kind != CUT_MALFORMED) begin
        u_elem.push_after(word[143:128], word[127:0], cut.gap);
      end else begin
        u_elem.push(word[143:128], word[127:0]);
      end
    end
    cut_names.push_back(cut_name(cut));
  endtask

  cut_t wrong_cuts [$];

  // Once the whole subframe of a cut is in, check its slot and store its image.
  // With `again` set the slot is loaded and armed for a later cut.
  task automatic finish_cut(input cut_t cut, input bit again);
    image_t image;
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] value;
    longint exec;
    longint start;
    string name;
    int wrong;
    int first_wrong;

    name = {"cuts: ", cut_name(cut)};
    start = cycle;
    while (u_elem.taken < cut.end_beat) begin
      step(1);
      if (cycle - start > 3 * SUBFRAME_BEATS) begin
        fatal($sformatf("%s: %0d element beats not taken", name, cut.end_beat - u_elem.taken));
      end
    end
    wait_idle(cut.slot, 200, name);

    // The slot that took the whole subframe is broken only when the cut was its own
    expected = case_param(cut.slot, P_STATUS);
    expected[4] = cut.kind != CUT_OTHER;
    slot_status(cut.slot, status);
    if ((status & 32'h0fff_03ff) !== expected) begin
      fail($sformatf("%s: STATUS %h, %h expected", name, status, expected));
    end

    // ERRORS.stream is checked at the end, since a later cut may set it at any time
    reg_read(A_ERRORS, value);
    if ((value & (E_REFUSED | E_LOAD | E_DAMAGED)) != 0) begin
      fail($sformatf("%s: ERRORS reads %h, no refusal, load error or damage expected", name, value));
    end

    // One line for each wrong image, so that every failing cut is named
    case_result(cut.slot, image);
    u_store.clear();
    u_store.ready_percent = 100;
    command(OP_STORE, cut.slot, 1'b0, exec);
    wait_store_beats(IMAGE_BEATS, IMAGE_BEATS + 400, name);
    wait_idle(cut.slot, 200, name);
    wrong = 0;
    first_wrong = 0;
    for (int i = 0; i < IMAGE_BEATS; i++) begin
      if (u_store.taken[i] !== {i == IMAGE_BEATS - 1, image[i]}) begin
        wrong++;
        if (wrong == 1) begin
          first_wrong = i;
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d store beats differ from the case's image, the first %0d (%h, %h expected)", name, wrong,
                     first_wrong, u_store.taken[first_wrong][127:0], image[first_wrong]));
      wrong_cuts.push_back(cut);
    end
    if (again) begin
      case_picture(cut.slot, image);
      load_image(cut.slot, image, 0, name);
      command(OP_ARM, cut.slot, 1'b0, exec);
    end
  endtask

  // Every pair of data beats and gap is cut in all three ways, so the run is about
  // three times as long as commands.
  task automatic test_cuts();
    cut_t cuts [$];
    cut_t cut;
    image_t image;
    logic [31:0] status;
    logic [31:0] expected;
    longint exec;
    int malformed;

    if (watchdog_cycles < 700000) begin
      watchdog_cycles = 700000;
    end
    malformed = 0;
    for (int data_beats = 0; data_beats <= CUT_DATA_BEATS; data_beats++) begin
      for (int gap = 0; gap < CUT_GAPS; gap++) begin
        for (int kind = CUT_SAME; kind <= CUT_MALFORMED; kind++) begin
          cut.kind = kind;
          cut.data_beats = data_beats;
          cut.gap = gap;
          cut.slot = cuts.size() % CUT_POOL;
          cut.end_beat = 0;
          cuts.push_back(cut);
          malformed += kind == CUT_MALFORMED;
        end
      end
    end

    // Every slot loads the case's image and is armed without fresh
    for (int slot = 0; slot < 4; slot++) begin
      read_case(slot, "dmrs_cut");
      configure(slot, case_param(slot, P_CONFIG), case_param(slot, P_REPS),
                case_param(slot, P_NOISE), case_param(slot, P_THRESHOLD));
      case_picture(slot, image);
      load_image(slot, image, 0, "cuts");
      command(OP_ARM, slot, 1'b0, exec);
    end
    if (case_subframes(0) != 2 || case_start(0, 1) != DMRS_BEATS + CUT_DATA_BEATS
        || case_param(0, P_BEATS) != DMRS_BEATS + CUT_DATA_BEATS + SUBFRAME_BEATS) begin
      fatal("cuts: dmrs_cut is not a subframe cut after its third data beat and a whole subframe");
    end

    // The next cut is queued while the slot of the one before it is checked, stored
    // and loaded again, so the stream never runs dry and each slot is reused three
    // cuts later.
    u_elem.gap_percent = 0;
    for (int n = 0; n < cuts.size(); n++) begin
      push_cut(cuts[n]);
      cuts[n].end_beat = u_elem.taken + u_elem.pending();
      if (n > 0) begin
        finish_cut(cuts[n - 1], n - 1 + CUT_POOL < cuts.size());
      end
    end
    finish_cut(cuts[$], 1'b0);
    $display("cuts: %0d cuts checked, %0d images wrong", cuts.size(), wrong_cuts.size());

    // The gaps of the wrong images by way of cut and data beats, since the
    // error lines stop at 40
    for (int kind = CUT_SAME; kind <= CUT_MALFORMED; kind++) begin
      for (int data_beats = 0; data_beats <= CUT_DATA_BEATS; data_beats++) begin
        string gaps;

        gaps = "";
        foreach (wrong_cuts[i]) begin
          if (wrong_cuts[i].kind == kind && wrong_cuts[i].data_beats == data_beats) begin
            gaps = {gaps, $sformatf(" %0d", wrong_cuts[i].gap)};
          end
        end
        if (gaps != "") begin
          $display("cuts: images wrong after cuts %s with %0d data beats, at gaps%s", cut_way(kind), data_beats, gaps);
        end
      end
    end

    // The slot cut by others goes on ACTIVE, valid and broken, with the progress and image it loaded
    case_picture(CUT_SLOT, image);
    expected = 32'(ACTIVE) | 32'h18 | (32'(image[0][14:12]) << 5) | (32'(image[0][11:0]) << 16);
    slot_status(CUT_SLOT, status);
    if ((status & 32'h0fff_03ff) !== expected) begin
      fail($sformatf("cuts: slot %0d, cut by others, STATUS %h, %h expected", CUT_SLOT, status, expected));
    end
    command(OP_STOP, CUT_SLOT, 1'b0, exec);
    wait_idle(CUT_SLOT, 200, "cuts");
    store_image(CUT_SLOT, stored_form(image), 100, "cuts: slot cut by others");

    expect_reg(A_STREAM_ERRORS, malformed, 32'hffff, "cuts");
    expect_reg(A_DROPPED, 0, 32'hffff, "cuts");
    expect_errors(malformed > 0 ? E_STREAM : 0, "cuts");
  endtask

  // A core reset asserted 0.1 ns before edge `from` and released 0.1 ns before
  // edge `to`, both off the edges. The core enters reset on edge from + 1 or
  // from + 2 and is out of reset from cycle to + 2. The neighbour may withdraw its
  // context beats as the reset asserts.
  task automatic core_reset(input longint from, input longint to, input bit flush_load);
    wait (cycle >= from - 1);
    before_edge(from);
    rst_core_n = 1'b0;
    if (flush_load) begin
      u_load.flush();
    end
    wait (cycle >= to - 1);
    before_edge(to);
    rst_core_n = 1'b1;
  endtask

  // Wait until 0.1 ns before edge `at`, the one that ends cycle `at`, once edge at - 1 has passed
  task automatic before_edge(input longint at);
    if (cycle != at - 1) begin
      fatal($sformatf("edge %0d is already past", at));
    end
    #(core_rise_time + period_ns - 0.1 - $realtime);
  endtask

  // After a core reset every slot is IDLE with its image invalid, and the counters are clear
  task automatic expect_reset_state(input string what);
    logic [31:0] status;

    expect_reg(A_STATES, 0, 32'hffff, what);
    expect_reg(A_ERRORS, 0, 32'hf, what);
    expect_reg(A_STREAM_ERRORS, 0, 32'hffff, what);
    expect_reg(A_DROPPED, 0, 32'hffff, what);
    for (int slot = 0; slot < 4; slot++) begin
      slot_status(slot, status);
      if (status[3:0] !== 4'b0000) begin
        fail($sformatf("%s: slot %0d STATUS %h, IDLE and invalid expected", what, slot, status));
      end
    end
  endtask

  // Context: LOAD, STORE and SWAP with gaps and random ready while slot 0 streams a case
  task automatic test_context();
    image_t first;
    image_t second;
    image_t third;
    image_t result;
    int latency;
    longint exec;
    longint from;
    longint base;

    case_setup(0, "size3", 20);
    case_push(0, 0, case_subframes(0));

    first = random_image(16'($urandom()));
    second = random_image(16'($urandom()));
    third = random_image(16'($urandom()));
    load_image(1, first, 30, "load with gaps");
    store_image(1, stored_form(first), 50, "store with random ready");
    load_image(2, second, 0, "load for swap");
    swap_image(2, third, stored_form(second), 30, 50, "swap");
    store_image(2, stored_form(third), 30, "store after swap");
    store_image(1, stored_form(first), 10, "store with a slow neighbour");

    // An image framed short, then one framed long, each discarded up to its last beat
    u_load.gap_percent = 10;
    command(OP_LOAD, 3, 0, exec);
    for (int i = 0; i < 200; i++) begin
      u_load.push(i == 199, random_word());
    end
    wait_load_taken(2000, "short image");
    wait_idle(3, 200, "short image");
    expect_errors(E_LOAD, "short image");
    expect_state(3, IDLE, "short image");
    command(OP_LOAD, 3, 0, exec);
    for (int i = 0; i < 450; i++) begin
      u_load.push(i == 449, random_word());
    end
    wait_load_taken(4000, "long image");
    wait_idle(3, 200, "long image");
    expect_errors(E_LOAD, "long image");
    expect_reg(slot_reg(3, R_STATUS), 0, 32'hf, "long image");
    load_image(3, first, 0, "load after framing errors");
    store_image(3, stored_form(first), 70, "load after framing errors");

    // The streaming case, then a SWAP that stores its result and loads the next case
    wait_stream(u_elem.pending() * 3 + 100, "context traffic");
    case_check(0, "size3", 400, latency);
    case_result(0, result);
    read_case(0, "size4");
    configure(0, case_param(0, P_CONFIG), case_param(0, P_REPS),
              case_param(0, P_NOISE), case_param(0, P_THRESHOLD));
    case_picture(0, first);
    swap_image(0, first, result, 20, 60, "swap out a case");
    command(OP_ARM, 0, case_param(0, P_FRESH)[0], exec);
    case_push(0, 0, case_subframes(0));
    wait_stream(u_elem.pending() * 3 + 100, "case after swap");
    case_check(0, "size4", 400, latency);
    expect_errors(0, "context");

    // A core reset at beat 200 of a LOAD. The neighbour goes on with the image's
    // tail, which the next LOAD takes as an image framed short, and only a whole
    // image after that loads.
    command(OP_LOAD, 2, 0, exec);
    base = u_load.taken;
    u_load.gap_percent = 0;
    push_image(second);
    while (u_load.taken < base + 200) begin
      step(1);
    end
    from = cycle + 1;
    core_reset(from, from + 5, 1'b0);
    base = u_load.taken;
    step(4);
    expect_reset_state("core reset in a load");
    // ctx_ld_ready stays low while no slot is in CONTEXT, though the neighbour offers
    if (u_load.taken != base || u_load.pending() == 0) begin
      fail($sformatf("%0d beats of the image's tail taken with no LOAD in progress", u_load.taken - base));
    end
    command(OP_LOAD, 2, 0, exec);
    wait_load_taken(2000, "tail of an image cut by a core reset");
    wait_idle(2, 200, "tail of an image cut by a core reset");
    expect_errors(E_LOAD, "tail of an image cut by a core reset");
    expect_reg(slot_reg(2, R_STATUS), 0, 32'hf, "tail of an image cut by a core reset");
    load_image(2, third, 20, "load after a core reset");
    store_image(2, stored_form(third), 50, "load after a core reset");
    expect_errors(0, "context");
  endtask

  // Resets: each alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    image_t image;
    int latency;
    longint exec;
    longint from;
    longint to;
    longint taken;
    logic [31:0] value;

    // Core reset in the middle of a subframe, elem_valid held high throughout
    case_setup(0, "size1", 0);
    case_push(0, 0, 2);
    while (u_elem.taken < 1500) begin
      step(1);
    end
    from = cycle + 2;
    to = from + 12;
    fork
      core_reset(from, to, 1'b0);
      u_cfg.write_at(slot_reg(2, R_NOISE), 32'h1357_9bdf, to + 2);
      begin
        // a beat may be taken up to the edge on which the core enters reset
        wait (cycle >= from + 2);
        #0.01;
        taken = u_elem.taken;
        if (u_elem.last_taken_cycle > from + 2) begin
          fail($sformatf("element beat taken in cycle %0d, after the core entered reset", u_elem.last_taken_cycle));
        end
        wait (cycle >= to + 2);
        #0.01;
        if (u_elem.taken != taken) begin
          fail($sformatf("%0d element beats taken during the core reset", u_elem.taken - taken));
        end
        if (elem_valid !== 1'b1) begin
          fail("elem_valid was not held high through the core reset");
        end
      end
    join
    expect_reg(slot_reg(2, R_NOISE), 32'h1357_9bdf, 32'hffff_ffff, "write in the first cycle after a core reset");
    wait_stream(3000, "rest of the subframe after a core reset");
    step(20);
    expect_reset_state("core reset with elem_valid high");
    run_case(0, "size1", latency);

    // Core reset after ARM executed and before the request falls: ARM must not run again
    image = random_image(16'h0000);
    configure(2, config_word(3, 0, 3, 1, 1, 2), 4, 100, 200);
    load_image(2, image, 0, "image for ARM");
    u_cfg.request(1'b1, A_COMMAND, command_word(OP_ARM, 2, 1), 0, value);
    from = cycle + 2;
    core_reset(from, from + 5, 1'b0);
    repeat (8) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b1) begin
        fail("an access executed before a core reset lost its acknowledge");
      end
    end
    u_cfg.lower();
    expect_errors(0, "ARM across a core reset");
    expect_reset_state("ARM across a core reset");

    // A request raised during a core reset executes once when it ends
    from = cycle + 2;
    fork
      core_reset(from, from + 30, 1'b0);
      begin
        wait (cycle >= from + 2);
        u_cfg.write(A_COMMAND, command_word(OP_LOAD, 1, 0));
      end
    join
    expect_reg(A_STATES, 32'h0000_0030, 32'hffff, "LOAD raised during a core reset");
    expect_errors(0, "LOAD raised during a core reset");
    image = random_image(16'($urandom()));
    push_image(image);
    wait_load_taken(1000, "LOAD raised during a core reset");
    wait_idle(1, 200, "LOAD raised during a core reset");
    store_image(1, stored_form(image), 100, "LOAD raised during a core reset");

    // Core reset in the middle of a drain; a DRAIN in the first cycle after it is refused
    image = random_image(16'h0000);
    configure(3, config_word(6, 0, 0, 1, 3, 4), 2, 5000, 3000);
    load_image(3, image, 0, "image for a drain");
    u_llr.compare = 0;
    u_cfg.request(1'b1, A_COMMAND, command_word(OP_DRAIN, 3, 0), 0, value);
    u_llr.start(u_cfg.exec_cycle, 72, 2'd3, 1'b1);
    u_cfg.lower();
    while (u_llr.index < 100) begin
      step(1);
    end
    from = cycle + 1;
    to = from + 14;
    u_llr.expect_stop();
    fork
      core_reset(from, to, 1'b0);
      u_cfg.write_at(A_COMMAND, command_word(OP_DRAIN, 3, 0), to + 2);
    join
    if (u_llr.previous_cycle != from + 1 && u_llr.previous_cycle != from + 2) begin
      fail($sformatf("drain stopped with its beat in cycle %0d, %0d or %0d expected for a reset pin low before edge %0d",
                     u_llr.previous_cycle, from + 1, from + 2, from));
    end
    u_llr.abort();
    expect_errors(E_REFUSED, "DRAIN in the first cycle after a core reset");
    expect_reset_state("core reset in a drain");

    // A drain after a core reset in any cycle of the one before it
    drain_reset_sweep();

    // Core reset in the middle of a STORE with the neighbour always ready, then a
    // LOAD in the first cycle after it and a STORE that must bring that image alone
    store_reset_test();

    // Register port reset alone while slot 1 streams, cutting an access short
    case_setup(1, "size2", 0);
    case_push(1, 0, case_subframes(1));
    while (u_elem.taken < 1200) begin
      step(1);
    end
    fork
      u_cfg.read(A_ID, value);
      begin
        wait (cfg_req === 1'b1);
        #5.1;
        rst_cfg_n = 1'b0;
        #13.7;
        rst_cfg_n = 1'b1;
      end
    join
    if (!u_cfg.cut) begin
      fail("the register port reset did not cut the access short");
    end
    expect_reg(A_ID, ID_VALUE, 32'hffff_ffff, "read in the first cycle after a register port reset");
    reg_write(slot_reg(3, R_NOISE), 32'h0bad_cafe);
    expect_reg(slot_reg(3, R_NOISE), 32'h0bad_cafe, 32'hffff_ffff, "write after a register port reset");
    wait_stream(u_elem.pending() * 3 + 100, "register port reset");

    // and again while slot 1 drains
    fork
      case_check(1, "size2", 400, latency);
      begin
        wait (u_llr.active && u_llr.index > 50);
        #1.1;
        rst_cfg_n = 1'b0;
        #13.1;
        rst_cfg_n = 1'b1;
      end
    join
    expect_errors(0, "register port resets");
    expect_reg(A_STREAM_ERRORS, 0, 32'hffff, "register port resets");
    expect_reg(A_DROPPED, 0, 32'hffff, "register port resets");

    // Requests held high through a register port reset, after and before their acknowledge
    held_request_test();

    // The first access after a register port reset is registered once the reset has
    // passed its two-flop synchronizer, and at once in test mode, where it bypasses it
    reset_release_test();
  endtask

  // Core resets in 18 consecutive cycles of drains of drain_first, each drain
  // checked up to its reset and the last one whole. At M = 72 row n1 of the
  // first stage turns by 10 n1 half-degrees per element, so over 18 elements every
  // row passes all the table addresses it uses, and a reset can leave the
  // twiddles at any of them. The next drain must still start from W(0).
  task automatic drain_reset_sweep();
    int latency;
    logic [31:0] unused;
    longint from;

    for (int offset = 0; offset < 18; offset++) begin
      case_setup(2, "drain_first", 0);
      for (int i = 0; i < int'(case_param(2, P_LLR_BEATS)); i++) begin
        u_llr.expected.push_back(case_llr(2, i));
      end
      u_llr.compare = 1;
      u_cfg.request(1'b1, A_COMMAND, command_word(OP_DRAIN, 2, 0), 0, unused);
      u_llr.start(u_cfg.exec_cycle, case_m(2), 2'd2, 1'b0);
      u_cfg.lower();
      while (u_llr.index < case_m(2) + offset) begin
        step(1);
        if (cycle > u_cfg.exec_cycle + FIRST_READ + LATENCY + case_m(2) + offset + 20) begin
          fatal($sformatf("drain_first: %0d beats by cycle E + %0d", u_llr.index, cycle - u_cfg.exec_cycle));
        end
      end
      from = cycle + 1;
      u_llr.expect_stop();
      core_reset(from, from + 5, 1'b0);
      u_llr.abort();
    end
    expect_reset_state("drains cut by core resets");
    case_setup(2, "drain_first", 0);
    case_check(2, "drain_first after drains cut by core resets", 400, latency);
  endtask

  task automatic store_reset_test();
    image_t image;
    longint exec;
    longint from;
    longint to;
    int taken;

    image = random_image(16'($urandom()));
    load_image(1, image, 0, "image for a store cut by a core reset");
    u_store.clear();
    u_store.ready_percent = 100;
    command(OP_STORE, 1, 0, exec);
    wait (u_store.taken.size() >= 100);
    from = cycle + 2;
    to = from + 8;
    fork
      core_reset(from, to, 1'b0);
      u_cfg.write_at(A_COMMAND, command_word(OP_LOAD, 1, 0), to + 2);
      begin
        wait (cycle >= from + 2);
        #0.01;
        taken = u_store.taken.size();
        if (u_store.last_taken_cycle != from + 1 && u_store.last_taken_cycle != from + 2) begin
          fail($sformatf("store beats stopped in cycle %0d, %0d or %0d expected for a reset pin low before edge %0d",
                         u_store.last_taken_cycle, from + 1, from + 2, from));
        end
      end
    join
    expect_errors(0, "LOAD in the first cycle after a core reset");
    expect_reg(A_STATES, 32'h0000_0030, 32'hffff, "LOAD in the first cycle after a core reset");
    if (u_store.taken.size() != taken) begin
      fail($sformatf("%0d store beats taken after the core entered reset", u_store.taken.size() - taken));
    end
    image = random_image(16'($urandom()));
    push_image(image);
    wait_load_taken(1000, "LOAD in the first cycle after a core reset");
    wait_idle(1, 200, "LOAD in the first cycle after a core reset");
    if (u_store.taken.size() != taken) begin
      fail($sformatf("%0d store beats taken after the core entered reset", u_store.taken.size() - taken));
    end
    store_image(1, stored_form(image), 100, "STORE after a store cut by a core reset");
  endtask

  // Rises of cfg_ack, counted for requests held through a register port reset
  int ack_rises = 0;

  always @(posedge cfg_ack) begin
    ack_rises++;
  end

  // Release rst_cfg_n 0.1 ns before a clk_cfg edge, with the request still high, and
  // wait for the acknowledge that the reset had lowered
  task automatic release_held(input string what);
    int edges;

    @(posedge clk_cfg);
    #(3.9);
    rst_cfg_n = 1'b1;
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("%s: cfg_ack still high as the register port reset ends", what));
    end
    edges = 0;
    do begin
      @(posedge clk_cfg);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 20);
    if (cfg_ack !== 1'b1 || cfg_req !== 1'b1) begin
      fail($sformatf("%s: no acknowledge within %0d clk_cfg edges of the register port reset", what, edges));
    end
  endtask

  // A request still high as rst_cfg_n rises is raised anew. A LOAD of slot 3 is
  // acknowledged and held while its image loads, so after the reset it must run exactly
  // once more: accepted, and not refused by a second run. A read of ID cut short by a
  // reset, in which a subframe for slot 3 is dropped, turns to DROPPED before the
  // release. Whether the read of ID ran is free, but the request must run again with
  // the fields it has at the release and return 1,008.
  task automatic held_request_test();
    image_t first;
    image_t second;
    logic [31:0] value;
    longint base;
    int rises;

    // LOAD acknowledged, then held through the reset
    first = random_image(16'($urandom()));
    second = random_image(16'($urandom()));
    u_load.gap_percent = 0;
    base = u_load.taken;
    push_image(first);
    u_cfg.request(1'b1, A_COMMAND, command_word(OP_LOAD, 3, 0), 0, value);
    wait_load_taken(IMAGE_BEATS + 100, "LOAD held high");
    // free from E + 419 with no gaps in the image
    wait (cycle >= u_cfg.exec_cycle + IMAGE_BEATS + 4);
    if (cfg_ack !== 1'b1 || u_load.taken != base + IMAGE_BEATS) begin
      fail($sformatf("LOAD held high: cfg_ack %b with %0d beats taken before the reset", cfg_ack, u_load.taken - base));
    end
    rises = ack_rises;
    @(posedge clk_cfg);
    #(3.9);
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge clk_cfg);
    release_held("LOAD acknowledged before a register port reset");
    u_cfg.lower();
    if (ack_rises != rises + 1) begin
      fail($sformatf("LOAD held through a register port reset: cfg_ack rose %0d times after it, once expected",
                     ack_rises - rises));
    end
    expect_reg(A_STATES, 32'h0000_3000, 32'hffff, "LOAD held through a register port reset");
    expect_errors(0, "LOAD held through a register port reset");
    if (u_load.taken != base + IMAGE_BEATS) begin
      fail("LOAD held through a register port reset: load beats taken with no image offered");
    end
    push_image(second);
    wait_load_taken(IMAGE_BEATS + 100, "LOAD held through a register port reset");
    wait_idle(3, 200, "LOAD held through a register port reset");
    store_image(3, stored_form(second), 100, "LOAD held through a register port reset");

    // Read cut short, held through a reset while a subframe is dropped
    reg_write(A_DROPPED, 32'h0);
    rises = ack_rises;
    u_cfg.hold_in_reset = 1;
    fork
      u_cfg.read(A_ID, value);
      begin
        wait (cfg_req === 1'b1);
        #(1.9);
        rst_cfg_n = 1'b0;
        push_beats(3, 0, 0, SUBFRAME_BEATS);
        wait_stream(SUBFRAME_BEATS * 2, "subframe dropped during a register port reset");
        step(20);
        if (ack_rises != rises) begin
          fail("read held through a register port reset: acknowledged before the reset, so not cut short");
        end
        u_cfg.change_held_fields(1'b0, A_DROPPED, 32'h0);
        release_held("read cut short by a register port reset");
      end
    join
    u_cfg.hold_in_reset = 0;
    if (ack_rises != rises + 1) begin
      fail($sformatf("read held through a register port reset: cfg_ack rose %0d times, once expected", ack_rises - rises));
    end
    if (value !== 32'(SUBFRAME_BEATS)) begin
      fail($sformatf("read held through a register port reset: %h returned, DROPPED of %0d expected",
                     value, SUBFRAME_BEATS));
    end
    expect_errors(0, "requests held through a register port reset");
  endtask

  // clk_cfg edges from 1 ns after an edge to the one that sees cfg_ack high, for a
  // read raised at the next falling edge, with or without a register port reset
  // released at the start
  task automatic release_to_ack(input bit after_reset, output int edges);
    logic [31:0] value;

    @(posedge clk_cfg);
    #1.0;
    if (after_reset) begin
      rst_cfg_n = 1'b1;
    end
    fork
      u_cfg.read(A_ID, value);
      begin
        edges = 0;
        do begin
          @(posedge clk_cfg);
          edges++;
        end while (cfg_ack !== 1'b1 && edges < 40);
      end
    join
    if (value !== ID_VALUE) begin
      fail($sformatf("read of ID after a register port reset gave %h", value));
    end
  endtask

  task automatic reset_release_test();
    int plain;
    int edges;

    release_to_ack(1'b0, plain);
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      @(posedge clk_cfg);
      #1.0;
      rst_cfg_n = 1'b0;
      repeat (3) @(posedge clk_cfg);
      release_to_ack(1'b1, edges);
      test_mode = 1'b0;
      if (edges != plain + (mode == 0 ? 2 : 0)) begin
        fail($sformatf("%s: a read raised as the register port reset ended saw cfg_ack after %0d clk_cfg edges, %0d expected",
                       mode == 0 ? "functional mode" : "test mode", edges, plain + (mode == 0 ? 2 : 0)));
      end
    end
    expect_errors(0, "register port reset release");
  endtask

  // Commands: the register map, every refusal of the command table, config writes
  // outside IDLE, ARM in mid-subframe, and commands in the first cycle allowed
  task automatic expect_refused(input int op, input int slot, input bit fresh, input bit same_state,
                                input string what);
    longint exec;
    logic [31:0] status_before;
    logic [31:0] status_after;

    if (same_state) begin
      slot_status(slot, status_before);
    end
    command(op, slot, fresh, exec);
    expect_errors(E_REFUSED, what);
    if (same_state) begin
      slot_status(slot, status_after);
      if ((status_after & 32'h0fff_03fb) !== (status_before & 32'h0fff_03fb)) begin
        fail($sformatf("%s: STATUS went from %h to %h", what, status_before, status_after));
      end
    end
  endtask

  task automatic expect_accepted(input int op, input int slot, input bit fresh, input string what);
    longint exec;

    command(op, slot, fresh, exec);
    expect_errors(0, what);
  endtask

  task automatic expect_write_refused(input int slot, input int offset, input logic [31:0] value, input string what);
    logic [31:0] status_before;

    reg_read(slot_reg(slot, offset), status_before);
    reg_write(slot_reg(slot, offset), value);
    expect_errors(E_REFUSED, what);
    expect_reg(slot_reg(slot, offset), status_before, 32'hffff_ffff, what);
  endtask

  task automatic test_registers();
    logic [15:0] unlisted [$];
    logic [31:0] value;

    expect_reg(A_ID, ID_VALUE, 32'hffff_ffff, "ID");
    expect_reg(A_COMMAND, 0, 32'hffff_ffff, "COMMAND reads zero");
    expect_reset_state("after reset");

    // Addresses not listed read zero and ignore writes
    unlisted = '{16'h0018, 16'h001c, 16'h0040, 16'h00fc, 16'h0114, 16'h0118, 16'h0180, 16'h0200, 16'h1000, 16'hfffc,
                16'h0001, 16'h0006, 16'h000b, 16'h0400, 16'h0800, 16'h2004, 16'h4008, 16'h8000, 16'h2104, 16'h4128};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hffff_ffff);
      expect_reg(unlisted[i], 0, 32'hffff_ffff, "address not listed");
    end
    expect_errors(0, "addresses not listed");

    // Configuration registers keep what is written, slot by slot
    for (int slot = 0; slot < 4; slot++) begin
      configure(slot, 32'h0001_5a5a ^ (32'(slot) << 3), 32'(12'h9a5 + slot), 32'hdead_0000 + 32'(slot),
                32'h0000_c350 + 32'(slot));
    end
    for (int slot = 0; slot < 4; slot++) begin
      expect_reg(slot_reg(slot, R_CONFIG), 32'h0001_5a5a ^ (32'(slot) << 3), 32'h0001_ffff, "CONFIG");
      expect_reg(slot_reg(slot, R_REPS), 32'(12'h9a5 + slot), 32'h0000_0fff, "REPS");
      expect_reg(slot_reg(slot, R_NOISE), 32'hdead_0000 + 32'(slot), 32'hffff_ffff, "NOISE");
      expect_reg(slot_reg(slot, R_THRESHOLD), 32'h0000_c350 + 32'(slot), 32'h0000_ffff, "THRESHOLD");
    end

    // ERRORS clears only the bits written with one
    reg_write(A_COMMAND, command_word(7, 0, 0));
    reg_write(A_ERRORS, 32'h6);
    expect_reg(A_ERRORS, E_REFUSED, 32'hf, "ERRORS written with zero in its set bit");
    reg_write(A_ERRORS, 32'h1);
    expect_reg(A_ERRORS, 0, 32'hf, "ERRORS cleared");
  endtask

  // Refusals of the command table, one row each: the command, its slot, and what it checks
  typedef struct {
    int op;
    int slot;
    string what;
  } refusal_t;

  task automatic expect_refusals(input refusal_t rows [$], input bit same_state);
    foreach (rows[i]) begin
      expect_refused(rows[i].op, rows[i].slot, 1'b0, same_state, rows[i].what);
    end
  endtask

  task automatic expect_writes_refused(input int slot, input string what);
    int offsets [$];

    offsets = '{R_CONFIG, R_REPS, R_NOISE, R_THRESHOLD};
    foreach (offsets[i]) begin
      expect_write_refused(slot, offsets[i], 32'h0000_1c0b + 32'(i), what);
    end
  endtask

  task automatic test_refusals();
    image_t image;
    int latency;
    longint exec;
    logic [31:0] unused;
    refusal_t rows [$];

    // Images invalid after reset
    configure(0, config_word(1, 0, 5, 0, 0, 0), 2, 10, 20);
    rows = '{'{OP_ARM, 0, "ARM with the image invalid"},
             '{OP_DRAIN, 0, "DRAIN with the image invalid"},
             '{OP_STOP, 0, "STOP in IDLE"},
             '{0, 0, "opcode 0"},
             '{7, 1, "opcode 7"}};
    expect_refusals(rows, 1'b1);

    // Slot 0 in CONTEXT, waiting for its image
    expect_accepted(OP_LOAD, 0, 0, "LOAD");
    rows = '{'{OP_LOAD, 1, "LOAD with another slot in CONTEXT"},
             '{OP_STORE, 1, "STORE with another slot in CONTEXT"},
             '{OP_SWAP, 2, "SWAP with another slot in CONTEXT"},
             '{OP_LOAD, 0, "LOAD in CONTEXT"},
             '{OP_ARM, 0, "ARM in CONTEXT"},
             '{OP_DRAIN, 0, "DRAIN in CONTEXT"},
             '{OP_STOP, 0, "STOP in CONTEXT"}};
    expect_refusals(rows, 1'b1);
    expect_writes_refused(0, "configuration write in CONTEXT");
    reg_write(slot_reg(1, R_NOISE), 77);
    expect_errors(0, "NOISE write of an IDLE slot");
    image = random_image(16'h7000);
    push_image(image);
    wait_load_taken(1000, "LOAD");
    wait_idle(0, 200, "LOAD");

    // Configurations that are not valid, written to slot 0 before ARM and to slot 3 before DRAIN
    configure(3, config_word(1, 2, 2, 0, 1, 0), 1, 1, 0);
    load_image(3, random_image(16'h4002), 0, "image for a second drain");
    for (int i = 0; i < 10; i++) begin
      logic [31:0] config_value;
      logic [31:0] reps;
      string what;

      reps = 5;
      case (i % 5)
        0: begin config_value = config_word(0, 0, 0, 0, 0, 0); what = "nprb 0"; end
        1: begin config_value = config_word(7, 0, 0, 0, 0, 0); what = "nprb 7"; end
        2: begin config_value = config_word(2, 5, 0, 0, 0, 0); what = "hop 0 past the narrowband"; end
        3: begin config_value = config_word(3, 1, 4, 0, 0, 0); what = "hop 1 past the narrowband"; end
        default: begin config_value = config_word(3, 3, 3, 0, 0, 0); reps = 0; what = "R of 0"; end
      endcase
      reg_write(slot_reg(i < 5 ? 0 : 3, R_CONFIG), config_value);
      reg_write(slot_reg(i < 5 ? 0 : 3, R_REPS), reps);
      expect_refused(i < 5 ? OP_ARM : OP_DRAIN, i < 5 ? 0 : 3, i < 5, 1'b1,
                     {i < 5 ? "ARM with " : "DRAIN with ", what});
    end
    configure(0, config_word(3, 3, 3, 0, 0, 0), 5, 10, 20);
    configure(3, config_word(1, 2, 2, 0, 1, 0), 1, 1, 0);
    expect_refused(OP_DRAIN, 0, 0, 1, "DRAIN with the accumulators fresh");

    // Repetitions done at R
    configure(2, config_word(6, 0, 0, 1, 3, 2), 3, 0, 1000);
    image = random_image(16'h0003);
    load_image(2, image, 0, "image with three repetitions done");
    expect_refused(OP_ARM, 2, 0, 1, "ARM without fresh and repetitions done at R");
    expect_accepted(OP_ARM, 2, 1, "ARM with fresh and repetitions done at R");
    expect_reg(slot_reg(2, R_STATUS), 32'h0000_00e9, 32'h0fff_03ff, "ARM with fresh");
    expect_accepted(OP_STOP, 2, 0, "STOP with no subframe");
    wait_idle(2, 200, "STOP with no subframe");
    load_image(2, image, 0, "image with three repetitions done");
    reg_write(slot_reg(2, R_REPS), 4);
    expect_accepted(OP_ARM, 2, 0, "ARM");

    // ACTIVE
    expect_state(2, ACTIVE, "ARM");
    rows = '{'{OP_ARM, 2, "ARM in ACTIVE"},
             '{OP_DRAIN, 2, "DRAIN in ACTIVE"},
             '{OP_LOAD, 2, "LOAD in ACTIVE"},
             '{OP_STORE, 2, "STORE in ACTIVE"},
             '{OP_SWAP, 2, "SWAP in ACTIVE"}};
    expect_refusals(rows, 1'b1);
    expect_write_refused(2, R_CONFIG, config_word(1, 0, 0, 0, 0, 0), "CONFIG write in ACTIVE");
    expect_accepted(OP_STOP, 2, 0, "STOP");
    wait_idle(2, 200, "STOP");

    // DRAINING, with slot 3 ready to drain too
    u_llr.compare = 0;
    u_cfg.request(1'b1, A_COMMAND, command_word(OP_DRAIN, 2, 0), 0, unused);
    u_llr.start(u_cfg.exec_cycle, 72, 2'd2, 1'b1);
    u_cfg.lower();
    rows = '{'{OP_DRAIN, 3, "DRAIN with another slot DRAINING"},
             '{OP_DRAIN, 2, "DRAIN in DRAINING"},
             '{OP_ARM, 2, "ARM in DRAINING"},
             '{OP_STORE, 2, "STORE in DRAINING"},
             '{OP_STOP, 2, "STOP in DRAINING"}};
    expect_refusals(rows, 1'b0);
    expect_write_refused(2, R_NOISE, 99, "NOISE write in DRAINING");
    expect_state(2, DRAINING, "DRAIN");
    wait_drain("DRAIN");
    wait_idle(2, 200, "DRAIN");
    drain_slot(3, 12, 1'b0, 1'b0, "drain after another", latency);
    expect_errors(0, "refusals");
  endtask

  // ARM issued while a subframe for the slot is in flight takes effect at the next one
  task automatic test_arm_mid_subframe();
    image_t image;
    int latency;
    longint exec;
    longint base;

    read_case(1, "size1");
    configure(1, case_param(1, P_CONFIG), case_param(1, P_REPS),
              case_param(1, P_NOISE), case_param(1, P_THRESHOLD));
    case_picture(1, image);
    load_image(1, image, 0, "ARM mid-subframe");
    reg_write(A_DROPPED, 0);
    base = u_elem.taken;
    case_push(1, 0, 1);
    case_push(1, 0, case_subframes(1));
    while (u_elem.taken < base + 500) begin
      step(1);
    end
    command(OP_ARM, 1, case_param(1, P_FRESH)[0], exec);
    if (u_elem.taken >= base + SUBFRAME_BEATS) begin
      fail("ARM mid-subframe: the subframe had ended before ARM executed");
    end
    wait_stream(u_elem.pending() * 3 + 100, "ARM mid-subframe");
    case_check(1, "size1", 400, latency);
    expect_reg(A_DROPPED, SUBFRAME_BEATS, 32'hffff, "ARM mid-subframe");
    expect_errors(0, "ARM mid-subframe");
  endtask

  task automatic test_commands();
    test_registers();
    test_refusals();
    test_arm_mid_subframe();
    test_first_cycles();
    test_stop_at_open();
  endtask

  // STOP placed from 8 cycles before to 14 cycles after the first beat of a
  // subframe is taken, with no subframe open before it. Each time the subframe
  // must either be taken and counted, the slot ending after it, or be dropped
  // whole, and both must occur over the sweep.
  task automatic test_stop_at_open();
    logic [31:0] status;
    logic [31:0] dropped;
    longint exec;
    longint origin;
    int counted;
    int discarded;

    counted = 0;
    discarded = 0;
    configure(1, config_word(1, 0, 0, 0, 0, 0), 4095, 0, 0);
    load_image(1, scenario_picture, 0, "STOP at a subframe start");
    u_elem.gap_percent = 0;
    for (int offset = -8; offset <= 14; offset++) begin
      reg_write(A_DROPPED, 0);
      command(OP_ARM, 1, 1'b1, exec);
      origin = cycle + 30;
      u_elem.hold_until = origin;
      push_subframe(1, 0, 14);
      command_at(OP_STOP, 1, 0, origin + offset);
      wait_stream(3000, "STOP at a subframe start");
      wait_idle(1, 400, "STOP at a subframe start");
      slot_status(1, status);
      reg_read(A_DROPPED, dropped);
      expect_errors(0, "STOP at a subframe start");
      if (status[27:16] == 12'd1 && dropped[15:0] == 16'd0 && status[4] == 1'b0) begin
        counted++;
      end else if (status[27:16] == 12'd0 && dropped[15:0] == 16'(SUBFRAME_BEATS) && status[4] == 1'b0) begin
        discarded++;
      end else begin
        fail($sformatf("STOP %0d cycles from the first beat: STATUS %h and DROPPED %0d, the subframe neither counted nor dropped whole",
                       offset, status, dropped[15:0]));
      end
    end
    $display("STOP at a subframe start: %0d subframes counted, %0d dropped", counted, discarded);
    if (counted == 0 || discarded == 0) begin
      fail("STOP at a subframe start: the sweep did not reach both outcomes");
    end
  endtask

  // Commands in the first cycle allowed. A scenario starts an operation on a slot
  // in a placed cycle (its origin) and probes the slot at origin + offset with a
  // STATUS read, a follow-up command or a NOISE write. The first cycle that STATUS
  // shows the slot free is found by replaying the scenario, and a follow-up
  // command must then be accepted in that cycle and refused one cycle before it.
  localparam int S_LOAD = 0;
  localparam int S_ACTIVE = 1;
  localparam int S_DRAIN = 2;
  localparam int S_STORE = 3;
  localparam int S_SWAP = 4;
  localparam int PROBE_POLL = 0;
  localparam int PROBE_READ = 1;
  localparam int PROBE_COMMAND = 2;
  localparam int PROBE_WRITE = 3;

  image_t scenario_picture;
  int active_free = ACTIVE_FREE;
  longint poll_busy = 0;
  longint poll_free = 0;

  task automatic wait_drain(input string what);
    longint start;

    start = cycle;
    while (u_llr.active) begin
      step(1);
      if (cycle - start > 3000) begin
        fatal($sformatf("%s: drain gave %0d beats", what, u_llr.index));
      end
    end
    if (!u_llr.done) begin
      fail($sformatf("%s: drain broke off", what));
    end
  endtask

  // stated is the first free cycle that the interface gives, where it gives one
  task automatic scenario(input int kind, input int slot, input int offset, input int probe,
                          output bit outcome, output longint origin, output longint stated);
    logic [31:0] value;
    int follow;
    longint base;

    outcome = 0;
    stated = 0;
    if (kind == S_ACTIVE) begin
      slot_status(slot, value);
      reg_write(slot_reg(slot, R_REPS), 32'(value[27:16]) + 1);
    end
    u_store.clear();
    u_store.ready_percent = 100;
    u_load.gap_percent = 0;
    u_elem.gap_percent = 0;
    origin = cycle + 24;
    follow = OP_ARM;
    case (kind)
      S_LOAD: begin
        u_load.hold_until = origin + 1;
        push_image(scenario_picture);
        command_at(OP_LOAD, slot, 0, origin);
      end
      S_ACTIVE: begin
        // The input path's phase at the first beat may differ between replays, so
        // the probes count from the last beat, foreseen from beat 899 because data
        // symbol beats are taken every two cycles.
        base = u_elem.taken;
        u_elem.hold_until = origin + 1;
        push_subframe(slot, 0, 14);
        command_at(OP_ARM, slot, 0, origin);
        follow = OP_DRAIN;
        while (u_elem.taken < base + 900) begin
          step(1);
        end
        origin = u_elem.last_taken_cycle + 2 * (SUBFRAME_BEATS - 900);
        stated = origin + active_free;
      end
      S_DRAIN: begin
        u_llr.compare = 0;
        u_llr.start(origin, 12, 2'(slot), 1'b0);
        command_at(OP_DRAIN, slot, 0, origin);
        stated = origin + FIRST_READ + 11 * 12 + LATENCY + 1;
        follow = OP_STORE;
      end
      S_STORE: begin
        command_at(OP_STORE, slot, 0, origin);
      end
      default: begin
        u_load.hold_until = origin + 1;
        push_image(scenario_picture);
        command_at(OP_SWAP, slot, 0, origin);
      end
    endcase

    case (probe)
      PROBE_POLL: begin
        poll_busy = kind == S_ACTIVE ? origin : origin + 1;
        poll_free = 0;
        while (poll_free == 0) begin
          slot_status(slot, value);
          if (value[2:0] == 3'b000) begin
            poll_free = u_cfg.exec_cycle;
          end else begin
            poll_busy = u_cfg.exec_cycle;
          end
          if (cycle - origin > 6000) begin
            fatal("scenario: the slot did not come free");
          end
        end
      end
      PROBE_READ: begin
        u_cfg.read_at(slot_reg(slot, R_STATUS), origin + offset, value);
        outcome = value[2:0] == 3'b000;
      end
      PROBE_WRITE: begin
        u_cfg.write_at(slot_reg(slot, R_NOISE), 32'(offset), origin + offset);
        reg_read(A_ERRORS, value);
        outcome = !value[0];
        if (value[0]) begin
          reg_write(A_ERRORS, E_REFUSED);
        end
      end
      default: begin
        if (follow == OP_DRAIN) begin
          u_llr.compare = 0;
          u_llr.start(origin + offset, 12, 2'(slot), 1'b0);
        end
        command_at(follow, slot, 0, origin + offset);
        reg_read(A_ERRORS, value);
        outcome = !value[0];
        if (value[0]) begin
          reg_write(A_ERRORS, E_REFUSED);
          if (follow == OP_DRAIN) begin
            u_llr.abort();
          end
        end
      end
    endcase

    // Let the scenario and an accepted follow-up finish
    if (kind == S_LOAD || kind == S_SWAP) begin
      wait_load_taken(3000, "scenario");
    end
    if (kind == S_ACTIVE) begin
      wait_stream(3000, "scenario");
      if (u_elem.last_taken_cycle != origin) begin
        fail($sformatf("data symbol beats not taken every two cycles: last beat in cycle %0d, %0d foreseen",
                       u_elem.last_taken_cycle, origin));
      end
    end
    if (kind == S_STORE || kind == S_SWAP || (probe == PROBE_COMMAND && outcome && follow == OP_STORE)) begin
      wait_store_beats(IMAGE_BEATS, 3000, "scenario");
    end
    if (kind == S_STORE) begin
      stated = u_store.last_taken_cycle + 2;
    end
    if (kind == S_STORE || kind == S_SWAP || (probe == PROBE_COMMAND && outcome && follow == OP_STORE)) begin
      compare_store(stored_form(scenario_picture), "scenario");
    end
    if (kind == S_DRAIN || (probe == PROBE_COMMAND && outcome && follow == OP_DRAIN)) begin
      wait_drain("scenario");
    end
    if (probe == PROBE_COMMAND && outcome && follow == OP_ARM) begin
      expect_state(slot, ACTIVE, "scenario ARM");
      reg_write(A_COMMAND, command_word(OP_STOP, slot, 0));
    end
    wait_idle(slot, 3000, "scenario");
    expect_errors(0, "scenario");
  endtask

  task automatic first_cycle_test(input int kind, input int slot, input string name, output int first);
    bit outcome;
    longint origin;
    longint stated;
    longint stated_offset;
    int lo;
    int hi;
    int offset;
    int probe;
    string reference;

    // Replay 0 polls to bracket the first free cycle, then the bracket is halved,
    // then the follow-up command goes one cycle early and in the first free cycle.
    lo = 0;
    hi = 0;
    stated_offset = 0;
    for (int replay = 0; replay < 40; replay++) begin
      if (replay == 0) begin
        probe = PROBE_POLL;
        offset = 0;
      end else if (hi - lo > 1) begin
        probe = PROBE_READ;
        offset = (lo + hi) / 2;
      end else begin
        probe = PROBE_COMMAND;
        offset = lo == hi ? hi : hi - 1;
      end
      scenario(kind, slot, offset, probe, outcome, origin, stated);
      if (stated != 0) begin
        stated_offset = stated - origin;
      end
      case (probe)
        PROBE_POLL: begin
          lo = int'(poll_busy - origin);
          hi = int'(poll_free - origin);
        end
        PROBE_READ: begin
          if (outcome) begin
            hi = offset;
          end else begin
            lo = offset;
          end
        end
        default: begin
          if (offset < hi && outcome) begin
            fail($sformatf("%s: command accepted in cycle E + %0d, before the slot was free", name, offset));
          end
          if (offset == hi && !outcome) begin
            fail($sformatf("%s: command refused in cycle E + %0d, the first cycle the slot was free", name, offset));
          end
          lo = hi;
          if (offset == hi) begin
            break;
          end
        end
      endcase
    end
    first = hi;
    reference = kind == S_ACTIVE ? "of the last element beat" : "E";
    $display("%s: slot free from cycle %s + %0d", name, reference, first);
    if (stated_offset != 0 && first != stated_offset) begin
      fail($sformatf("%s: slot free from cycle %s + %0d, %0d stated", name, reference, first, stated_offset));
    end
  endtask

  // A case whose DRAIN executes in the first cycle free after its last element
  // beat, so that a slot freed before its last numerator write gives wrong LLRs
  task automatic test_drain_when_free(input int first);
    image_t image;
    longint exec;
    longint last;
    longint base;
    int total;
    logic [31:0] value;

    read_case(1, "size2");
    configure(1, case_param(1, P_CONFIG), case_param(1, P_REPS), case_param(1, P_NOISE), case_param(1, P_THRESHOLD));
    case_picture(1, image);
    load_image(1, image, 0, "drain when free");
    command(OP_ARM, 1, case_param(1, P_FRESH)[0], exec);
    base = u_elem.taken;
    total = int'(case_param(1, P_BEATS));
    u_elem.gap_percent = 0;
    case_push(1, 0, case_subframes(1));
    while (u_elem.taken < base + total - 108) begin
      step(1);
    end
    last = u_elem.last_taken_cycle + 2 * 108;
    for (int i = 0; i < int'(case_param(1, P_LLR_BEATS)); i++) begin
      u_llr.expected.push_back(case_llr(1, i));
    end
    u_llr.compare = 1;
    u_llr.start(last + first, case_m(1), 2'd1, case_qam16(1));
    u_cfg.write_at(A_COMMAND, command_word(OP_DRAIN, 1, 0), last + first);
    if (u_elem.last_taken_cycle != last) begin
      fail($sformatf("drain when free: last element beat in cycle %0d, %0d foreseen", u_elem.last_taken_cycle, last));
    end
    expect_errors(0, "DRAIN in the first free cycle after a case");
    wait_drain("drain when free");
    u_llr.expected.delete();
    wait_idle(1, 200, "drain when free");
    slot_status(1, value);
    if ((value & 32'h0fff_03ff) !== case_param(1, P_STATUS)) begin
      fail($sformatf("drain when free: STATUS %h, %h expected", value, case_param(1, P_STATUS)));
    end
    case_result(1, image);
    store_image(1, image, 100, "drain when free");
  endtask

  task automatic test_first_cycles();
    int kinds [$];
    string names [$];
    bit outcome;
    longint origin;
    longint stated;
    int first;

    configure(1, config_word(1, 0, 0, 0, 0, 0), 4095, 0, 0);
    scenario_picture = random_image(16'h0000);
    load_image(1, scenario_picture, 0, "first cycles");
    kinds = '{S_LOAD, S_STORE, S_SWAP, S_DRAIN, S_ACTIVE};
    names = '{"LOAD", "STORE", "SWAP", "DRAIN", "ACTIVE to IDLE"};
    foreach (kinds[i]) begin
      first_cycle_test(kinds[i], 1, names[i], first);
      if (kinds[i] == S_ACTIVE) begin
        test_drain_when_free(first);
      end

      // Configuration writes are refused while the slot is busy, and taken once it is free
      if (kinds[i] == S_DRAIN) begin
        for (int late = 0; late < 2; late++) begin
          scenario(S_DRAIN, 1, first - 1 + late, PROBE_WRITE, outcome, origin, stated);
          if (outcome != late) begin
            fail($sformatf("NOISE write in cycle E + %0d %s", first - 1 + late, outcome ? "accepted while busy" : "refused when free"));
          end
        end
      end
    end

    // The last beat of a subframe whose allocation ends at subcarrier 71 is used
    // by the combiner, which keeps the slot busy longer than the input path alone.
    configure(1, config_word(1, 5, 0, 0, 0, 0), 4095, 0, 0);
    load_image(1, scenario_picture, 0, "first cycles at subcarrier 71");
    active_free = ACTIVE_FREE_EDGE;
    first_cycle_test(S_ACTIVE, 1, "ACTIVE to IDLE at subcarrier 71", first);
    active_free = ACTIVE_FREE;
  endtask

  // Start, dispatch and watchdog. Each test runs in a process of its own, which
  // keeps the simulator's code for any one process small.
  longint watchdog_cycles = 400000;
  bit started = 0;
  bit finished = 0;

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "commands";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // Both resets are sampled by the clocks, which run while the pins are low:
    // five clk_cfg cycles, then three more clk_core cycles for the core
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    step(20);
    #0.3;
    rst_cfg_n = 1'b1;
    step(3);
    #0.3;
    rst_core_n = 1'b1;
    step(6);
    checking = 1'b1;
    // Outputs before the reset took hold are undefined: no store beat counts
    u_store.clear();
    started = 1;

    wait (finished || stopped);
    if (!stopped) begin
      step(20);
      if (u_llr.active) begin
        fail("a drain was still open at the end");
      end
    end
    finish_run();
  end

  initial begin
    wait (started);
    case (test)
      "commands", "sizes", "hopping", "broken", "cuts", "context", "resets", "workload": ;
      default: fatal($sformatf("no test %s", test));
    endcase
  end

  initial begin
    wait (started);
    if (test == "commands") begin
      test_commands();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "sizes") begin
      test_sizes();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "hopping") begin
      test_hopping();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "broken") begin
      test_broken();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "cuts") begin
      test_cuts();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "context") begin
      test_context();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "resets") begin
      test_resets();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "workload") begin
      test_workload();
      finished = 1;
    end
  end

  initial begin
    wait (cycle >= watchdog_cycles);
    fatal($sformatf("watchdog: the run took %0d cycles", watchdog_cycles));
  end

endmodule
