// Register file, commands and slot states in clk_core.
// An access crosses as the request level through a synchronizer, with direction, address
// and data held by the clk_cfg side, and executes in the first cycle the synchronized
// request is seen high while the acknowledge is low and the core is out of reset. Each
// slot moves between IDLE, ACTIVE, DRAINING and CONTEXT on commands and on the pulses
// of the input path, the drain and the context port, and its state names the owner of
// its memories. After ACTIVE a slot stays busy, still owned by the input path, until
// that path has no access of the slot in flight.
module cfg_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_cfg_n,

  input  logic             req_held,
  input  logic             we_held,
  input  logic [15:0]      addr_held,
  input  logic [31:0]      wdata_held,
  output logic             core_ack,
  output logic [31:0]      core_rdata,

  output logic [3:0][1:0]  slot_owner,
  output logic [3:0]       slot_take,
  output logic [3:0][2:0]  slot_nprb,
  output logic [3:0][2:0]  slot_start0,
  output logic [3:0][2:0]  slot_start1,
  output logic [3:0][2:0]  slot_k,
  output logic [3:0][3:0]  slot_nshift,
  output logic [3:0][2:0]  slot_fresh,
  input  logic             sf_open,
  input  logic             sf_done,
  input  logic             sf_broken,
  input  logic             sf_damaged,
  input  logic [1:0]       sf_slot,
  input  logic             sf_hop,
  input  logic [3:0]       ip_busy,
  input  logic             stream_error,
  input  logic             dropped,

  output logic [14:0]      drain_start,
  output logic [1:0]       drain_slot,
  output logic [1:0][2:0]  drain_nprb,
  output logic             drain_qam16,
  output logic [31:0]      drain_noise,
  output logic [15:0]      drain_threshold,
  output logic [1:0][3:0]  drain_llr_shift,
  input  logic             drain_done,

  output logic             ctx_start,
  output logic [1:0]       ctx_op,
  output logic [1:0]       ctx_slot,
  output logic [11:0]      ctx_hdr_reps,
  output logic [2:0]       ctx_hdr_fresh,
  output logic             ctx_hdr_damaged,
  input  logic             ctx_done,
  input  logic             ctx_load_ok,
  input  logic             ctx_load_error,
  input  logic [11:0]      ctx_load_reps,
  input  logic [2:0]       ctx_load_fresh,
  input  logic             ctx_load_damaged
);

  localparam logic [31:0] ID_VALUE = 32'h5052_5801;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DRAINING = 2'd2;
  localparam logic [1:0] CONTEXT = 2'd3;

  localparam logic [1:0] CTX_STORE = 2'd2;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_INPUT = 2'd1;
  localparam logic [1:0] OWNER_DRAIN = 2'd2;
  localparam logic [1:0] OWNER_CONTEXT = 2'd3;

  localparam logic [2:0] OP_ARM = 3'd1;
  localparam logic [2:0] OP_STOP = 3'd2;
  localparam logic [2:0] OP_DRAIN = 3'd3;
  localparam logic [2:0] OP_LOAD = 3'd4;
  localparam logic [2:0] OP_STORE = 3'd5;
  localparam logic [2:0] OP_SWAP = 3'd6;

  // handshake, reset by the register port reset only
  logic req_sync;
  logic execute;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_cfg_n),
    .d     (req_held),
    .q     (req_sync)
  );

  assign execute = req_sync & ~core_ack & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_cfg_n) begin
      core_ack <= 1'b0;
    end else if (execute) begin
      core_ack <= 1'b1;
    end else if (!req_sync) begin
      core_ack <= 1'b0;
    end
  end

  // slot registers
  logic [3:0][16:0] config_q;
  logic [3:0][11:0] reps_q;
  logic [3:0][31:0] noise_q;
  logic [3:0][15:0] threshold_q;
  logic [3:0][1:0]  state_q;
  logic [3:0]       busy_q;
  logic [3:0][1:0]  owner_q;
  logic [3:0]       valid_q;
  logic [3:0]       broken_q;
  logic [3:0]       damaged_q;
  logic [3:0][2:0]  fresh_q;
  logic [3:0]       stop_q;
  logic [3:0]       final_q;
  logic [3:0][11:0] done_q;
  logic [3:0]       take_q;
  logic [3:0]       take_before_q;

  // subframe in progress on the input path
  logic             open_q;
  logic [1:0]       open_slot_q;
  logic [1:0]       open_hop_copy;

  // global registers
  logic [3:0]       errors_q;
  logic [15:0]      stream_errors_q;
  logic [15:0]      dropped_q;

  // configuration fields
  logic [3:0][2:0]  nprb;
  logic [3:0][2:0]  start0;
  logic [3:0][2:0]  start1;
  logic [3:0]       qam16;
  logic [3:0][2:0]  filter_k;
  logic [3:0][3:0]  llr_shift;
  logic [3:0]       config_valid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      nprb[s] = config_q[s][2:0];
      start0[s] = config_q[s][5:3];
      start1[s] = config_q[s][8:6];
      qam16[s] = config_q[s][9];
      filter_k[s] = config_q[s][12:10];
      llr_shift[s] = config_q[s][16:13];
      config_valid[s] = (nprb[s] != 3'd0)
                      & (nprb[s] <= 3'd6)
                      & ({1'b0, start0[s]} + {1'b0, nprb[s]} <= 4'd6)
                      & ({1'b0, start1[s]} + {1'b0, nprb[s]} <= 4'd6)
                      & (reps_q[s] != 12'd0);
    end
  end

  // address decode
  logic       write;
  logic       global_space;
  logic       slot_space;
  logic [1:0] slot_addressed;
  logic [4:0] offset;
  logic       command;
  logic       errors_write;
  logic       stream_errors_write;
  logic       dropped_write;
  logic       config_write;
  logic       reps_write;
  logic       noise_write;
  logic       threshold_write;

  assign write = execute & we_held;
  assign global_space = addr_held[15:8] == 8'h00;
  assign slot_space = addr_held[15:7] == 9'h002;
  assign slot_addressed = addr_held[6:5];
  assign offset = addr_held[4:0];
  assign command = write & global_space & (addr_held[7:0] == 8'h04);
  assign errors_write = write & global_space & (addr_held[7:0] == 8'h08);
  assign stream_errors_write = write & global_space & (addr_held[7:0] == 8'h0C);
  assign dropped_write = write & global_space & (addr_held[7:0] == 8'h10);
  assign config_write = write & slot_space & (offset == 5'h00);
  assign reps_write = write & slot_space & (offset == 5'h04);
  assign noise_write = write & slot_space & (offset == 5'h08);
  assign threshold_write = write & slot_space & (offset == 5'h0C);

  // command checks
  logic [2:0] opcode;
  logic [1:0] command_slot;
  logic       command_fresh;
  logic       any_draining;
  logic       any_context;
  logic [3:0] free;
  logic [3:0] arm_taken;
  logic [3:0] stop_taken;
  logic [3:0] drain_taken;
  logic [3:0] context_taken;
  logic       command_taken;
  logic       setting_write;
  logic       setting_refused;
  logic       refused;

  assign opcode = wdata_held[2:0];
  assign command_slot = wdata_held[5:4];
  assign command_fresh = wdata_held[8];

  always_comb begin
    any_draining = 1'b0;
    any_context = 1'b0;
    for (int s = 0; s < 4; s++) begin
      any_draining = any_draining | (state_q[s] == DRAINING);
      any_context = any_context | (state_q[s] == CONTEXT);
      free[s] = (state_q[s] == IDLE) & ~busy_q[s];
    end
  end

  logic [3:0] command_here;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      command_here[s] = command & (command_slot == 2'(s));
      arm_taken[s] = command_here[s]
             & (opcode == OP_ARM)
             & free[s]
             & valid_q[s]
             & config_valid[s]
             & (command_fresh | ((done_q[s] < reps_q[s]) & ~damaged_q[s]));
      stop_taken[s] = command_here[s]
              & (opcode == OP_STOP)
              & (state_q[s] == ACTIVE);
      drain_taken[s] = command_here[s]
               & (opcode == OP_DRAIN)
               & free[s]
               & valid_q[s]
               & config_valid[s]
               & ~fresh_q[s][0]
               & ~damaged_q[s]
               & ~any_draining;
      context_taken[s] = command_here[s]
                 & ((opcode == OP_LOAD) | (opcode == OP_STORE) | (opcode == OP_SWAP))
                 & free[s]
                 & ~any_context;
    end
  end

  assign command_taken = |(arm_taken | stop_taken | drain_taken | context_taken);
  assign setting_write = config_write | reps_write | noise_write | threshold_write;
  assign setting_refused = setting_write & ~free[slot_addressed];
  assign refused = (command & ~command_taken) | setting_refused;

  // subframe pulses, applied to the subframe that opened last
  logic [3:0] opened;
  logic [3:0] in_progress;
  logic [3:0] completed;
  logic [3:0] cut_short;
  logic [3:0] damage;
  logic [3:0] reaches_count;
  logic [3:0] leave;
  logic [3:0] released;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      opened[s] = sf_open & (sf_slot == 2'(s)) & (state_q[s] == ACTIVE);
      in_progress[s] = open_q & (open_slot_q == 2'(s));
      completed[s] = sf_done & in_progress[s];
      cut_short[s] = sf_broken & in_progress[s];
      damage[s] = sf_damaged & in_progress[s];
      reaches_count[s] = (done_q[s] + 12'd1) == reps_q[s];
      // A subframe that the input path checked while take was still high reports its
      // open a cycle later, so a slot waits until take has been low for a cycle.
      leave[s] = (state_q[s] == ACTIVE)
               & (stop_q[s] | final_q[s])
               & ~in_progress[s]
               & ~take_before_q[s];
      released[s] = busy_q[s] & ~ip_busy[s];
    end
  end

  // subframe tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (sf_open) begin
      open_q <= |opened;
    end else if (sf_done | sf_broken) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sf_open) begin
      open_slot_q <= sf_slot;
      // one copy for each pair of slots
      open_hop_copy <= {2{sf_hop}};
    end
  end

  // slot state and progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
      busy_q <= '0;
      owner_q <= '0;
      valid_q <= '0;
      broken_q <= '0;
      damaged_q <= '0;
      fresh_q <= '0;
      stop_q <= '0;
      final_q <= '0;
      done_q <= '0;
      take_q <= '0;
      take_before_q <= '0;
    end else begin
      take_before_q <= take_q;
      for (int s = 0; s < 4; s++) begin
        // commands
        if (arm_taken[s]) begin
          state_q[s] <= ACTIVE;
          owner_q[s] <= OWNER_INPUT;
          take_q[s] <= 1'b1;
          if (command_fresh) begin
            done_q[s] <= '0;
            fresh_q[s] <= 3'b111;
            broken_q[s] <= 1'b0;
            damaged_q[s] <= 1'b0;
          end
        end
        if (stop_taken[s]) begin
          stop_q[s] <= 1'b1;
          take_q[s] <= 1'b0;
        end
        if (drain_taken[s]) begin
          state_q[s] <= DRAINING;
          owner_q[s] <= OWNER_DRAIN;
        end
        if (context_taken[s]) begin
          state_q[s] <= CONTEXT;
          owner_q[s] <= OWNER_CONTEXT;
          if (opcode != OP_STORE) begin
            valid_q[s] <= 1'b0;
          end
        end

        // input path
        if (completed[s]) begin
          done_q[s] <= done_q[s] + 12'd1;
          fresh_q[s][0] <= 1'b0;
          if (open_hop_copy[s / 2]) begin
            fresh_q[s][2] <= 1'b0;
          end else begin
            fresh_q[s][1] <= 1'b0;
          end
          if (reaches_count[s]) begin
            final_q[s] <= 1'b1;
            take_q[s] <= 1'b0;
          end
        end
        if (cut_short[s]) begin
          broken_q[s] <= 1'b1;
        end
        // a damaging break ends the slot as a final subframe does
        if (damage[s]) begin
          damaged_q[s] <= 1'b1;
          final_q[s] <= 1'b1;
          take_q[s] <= 1'b0;
        end
        if (leave[s]) begin
          state_q[s] <= IDLE;
          busy_q[s] <= 1'b1;
          stop_q[s] <= 1'b0;
          final_q[s] <= 1'b0;
        end
        if (released[s]) begin
          busy_q[s] <= 1'b0;
          owner_q[s] <= OWNER_NONE;
        end

        // drain and context port
        if (drain_done & (state_q[s] == DRAINING)) begin
          state_q[s] <= IDLE;
          owner_q[s] <= OWNER_NONE;
        end
        if (ctx_done & (state_q[s] == CONTEXT)) begin
          state_q[s] <= IDLE;
          owner_q[s] <= OWNER_NONE;
          if (ctx_op != CTX_STORE) begin
            valid_q[s] <= ctx_load_ok;
          end
          if (ctx_load_ok) begin
            done_q[s] <= ctx_load_reps;
            fresh_q[s] <= ctx_load_fresh;
            broken_q[s] <= 1'b0;
            damaged_q[s] <= ctx_load_damaged;
          end
        end
      end
    end
  end

  // settings, written only while the slot is IDLE and not busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_q <= '0;
      reps_q <= '0;
      noise_q <= '0;
      threshold_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (free[s] & (slot_addressed == 2'(s))) begin
          if (config_write) begin
            config_q[s] <= wdata_held[16:0];
          end
          if (reps_write) begin
            reps_q[s] <= wdata_held[11:0];
          end
          if (noise_write) begin
            noise_q[s] <= wdata_held;
          end
          if (threshold_write) begin
            threshold_q[s] <= wdata_held[15:0];
          end
        end
      end
    end
  end

  // errors and counters
  // An event in the cycle of a clearing write is kept, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= '0;
    end else begin
      errors_q[0] <= (errors_q[0] & ~(errors_write & wdata_held[0])) | refused;
      errors_q[1] <= (errors_q[1] & ~(errors_write & wdata_held[1])) | ctx_load_error;
      errors_q[2] <= (errors_q[2] & ~(errors_write & wdata_held[2])) | stream_error;
      errors_q[3] <= (errors_q[3] & ~(errors_write & wdata_held[3])) | (|damage);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_errors_q <= '0;
    end else if (stream_errors_write) begin
      stream_errors_q <= {15'd0, stream_error};
    end else if (stream_error & (stream_errors_q != 16'hFFFF)) begin
      stream_errors_q <= stream_errors_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else if (dropped_write) begin
      dropped_q <= {15'd0, dropped};
    end else if (dropped & (dropped_q != 16'hFFFF)) begin
      dropped_q <= dropped_q + 16'd1;
    end
  end

  // read data, held while the acknowledge is high
  logic [31:0] read_value;
  logic [31:0] states_value;
  logic [3:0][31:0] status_value;

  always_comb begin
    states_value = '0;
    for (int s = 0; s < 4; s++) begin
      states_value[4 * s +: 3] = {busy_q[s], state_q[s]};
      status_value[s] = {4'd0, done_q[s], 6'd0, damaged_q[s], stop_q[s], fresh_q[s][2], fresh_q[s][1],
                         fresh_q[s][0], broken_q[s], valid_q[s], busy_q[s], state_q[s]};
    end
  end

  // Each slot's register is picked by offset, then the slot one-hot, so the held
  // address drives four decoders instead of every select.
  logic [3:0][31:0] slot_word;
  logic [31:0]      slot_value;

  always_comb begin
    slot_value = '0;
    for (int s = 0; s < 4; s++) begin
      case (offset)
        5'h00: slot_word[s] = {15'd0, config_q[s]};
        5'h04: slot_word[s] = {20'd0, reps_q[s]};
        5'h08: slot_word[s] = noise_q[s];
        5'h0C: slot_word[s] = {16'd0, threshold_q[s]};
        5'h10: slot_word[s] = status_value[s];
        default: slot_word[s] = '0;
      endcase
      slot_value = slot_value | ({32{slot_addressed == 2'(s)}} & slot_word[s]);
    end
  end

  always_comb begin
    read_value = '0;
    if (global_space) begin
      case (addr_held[7:0])
        8'h00: read_value = ID_VALUE;
        8'h08: read_value = {28'd0, errors_q};
        8'h0C: read_value = {16'd0, stream_errors_q};
        8'h10: read_value = {16'd0, dropped_q};
        8'h14: read_value = states_value;
        default: read_value = '0;
      endcase
    end else if (slot_space) begin
      read_value = slot_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_cfg_n) begin
      core_rdata <= '0;
    end else if (execute) begin
      core_rdata <= read_value;
    end
  end

  // input path copies
  // The copies follow their source every cycle, so they need no reset of their own.
  logic [3:0][11:0] reps_less_one;
  logic [3:0][3:0]  nshift;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reps_less_one[s] = reps_q[s] - 12'd1;
      nshift[s] = 4'd0;
      for (int b = 0; b < 12; b++) begin
        if (reps_less_one[s][b]) begin
          nshift[s] = 4'(b + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_nprb <= nprb;
    slot_start0 <= start0;
    slot_start1 <= start1;
    slot_k <= filter_k;
    slot_nshift <= nshift;
  end

  assign slot_take = take_q;
  assign slot_fresh = fresh_q;
  assign slot_owner = owner_q;

  // drain command
  // The start pulse has one copy for each region of the drain that it loads,
  // and the drain's allocation size one for the drain and one for the IDFT.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= '0;
    end else begin
      drain_start <= {15{|drain_taken}};
    end
  end

  // The drain takes its configuration with drain_start, so these registers load on
  // every command and keep the refusal checks out of their enable. The slot's
  // fields are selected one-hot, so the held write data drives four decoders
  // instead of every select.
  logic [3:0]       command_slot_hot;
  logic [2:0]       selected_nprb;
  logic             selected_qam16;
  logic [31:0]      selected_noise;
  logic [15:0]      selected_threshold;
  logic [3:0]       selected_llr_shift;
  logic [11:0]      selected_done;
  logic [2:0]       selected_fresh;
  logic             selected_damaged;

  always_comb begin
    selected_nprb = '0;
    selected_qam16 = 1'b0;
    selected_noise = '0;
    selected_threshold = '0;
    selected_llr_shift = '0;
    selected_done = '0;
    selected_fresh = '0;
    selected_damaged = 1'b0;
    for (int s = 0; s < 4; s++) begin
      command_slot_hot[s] = command_slot == 2'(s);
      selected_nprb = selected_nprb | ({3{command_slot_hot[s]}} & nprb[s]);
      selected_qam16 = selected_qam16 | (command_slot_hot[s] & qam16[s]);
      selected_noise = selected_noise | ({32{command_slot_hot[s]}} & noise_q[s]);
      selected_threshold = selected_threshold | ({16{command_slot_hot[s]}} & threshold_q[s]);
      selected_llr_shift = selected_llr_shift | ({4{command_slot_hot[s]}} & llr_shift[s]);
      selected_done = selected_done | ({12{command_slot_hot[s]}} & done_q[s]);
      selected_fresh = selected_fresh | ({3{command_slot_hot[s]}} & fresh_q[s]);
      selected_damaged = selected_damaged | (command_slot_hot[s] & damaged_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      drain_slot <= command_slot;
      drain_nprb <= {2{selected_nprb}};
      drain_qam16 <= selected_qam16;
      drain_noise <= selected_noise;
      drain_threshold <= selected_threshold;
      drain_llr_shift <= {2{selected_llr_shift}};
    end
  end

  // context command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_start <= 1'b0;
    end else begin
      ctx_start <= |context_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (|context_taken) begin
      ctx_op <= opcode[1:0] + 2'd1;
      ctx_slot <= command_slot;
      ctx_hdr_reps <= selected_done;
      ctx_hdr_fresh <= selected_fresh;
      ctx_hdr_damaged <= selected_damaged;
    end
  end

endmodule
