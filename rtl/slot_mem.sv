// One slot's numerator and estimate memories with their input and output registers.
// A request is taken only from the owner named by the slot's state and only when it
// addresses this slot, so the memories never see two clients. Requests cross the die
// into the input registers in one cycle and read data crosses back from the output
// registers in another, with the SRAM cycle between them.
module slot_mem #(
  parameter int SLOT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   owner,

  input  logic         ip_num_req,
  input  logic         ip_num_we,
  input  logic [1:0]   ip_num_slot,
  input  logic [7:0]   ip_num_addr,
  input  logic [127:0] ip_num_wdata,
  input  logic         ip_est_req,
  input  logic         ip_est_we,
  input  logic [1:0]   ip_est_slot,
  input  logic [7:0]   ip_est_addr,
  input  logic [127:0] ip_est_wdata,
  input  logic         dr_num_req,
  input  logic [1:0]   dr_num_slot,
  input  logic [7:0]   dr_num_addr,
  input  logic         cx_num_req,
  input  logic         cx_num_we,
  input  logic [1:0]   cx_num_slot,
  input  logic [7:0]   cx_num_addr,
  input  logic [127:0] cx_num_wdata,
  input  logic         cx_est_req,
  input  logic         cx_est_we,
  input  logic [1:0]   cx_est_slot,
  input  logic [7:0]   cx_est_addr,
  input  logic [127:0] cx_est_wdata,

  output logic [127:0] num_rdata,
  output logic [127:0] est_rdata
);

  localparam logic [1:0] OWNER_INPUT = 2'd1;
  localparam logic [1:0] OWNER_DRAIN = 2'd2;
  localparam logic [1:0] OWNER_CONTEXT = 2'd3;

  // A write data select drives one group of 8 bits, about 16 loads, to keep each
  // copy's load small.
  localparam int GROUPS = 16;
  localparam int GROUP_WIDTH = 128 / GROUPS;

  // owner selects, one set per memory
  logic                num_input;
  logic                num_drain;
  logic                num_context;
  logic                est_input;
  logic                est_context;
  logic [GROUPS-1:0]   num_data_context;
  logic [GROUPS-1:0]   est_data_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      num_input <= 1'b0;
      num_drain <= 1'b0;
      num_context <= 1'b0;
      est_input <= 1'b0;
      est_context <= 1'b0;
      num_data_context <= '0;
      est_data_context <= '0;
    end else begin
      num_input <= owner == OWNER_INPUT;
      num_drain <= owner == OWNER_DRAIN;
      num_context <= owner == OWNER_CONTEXT;
      est_input <= owner == OWNER_INPUT;
      est_context <= owner == OWNER_CONTEXT;
      num_data_context <= {GROUPS{owner == OWNER_CONTEXT}};
      est_data_context <= {GROUPS{owner == OWNER_CONTEXT}};
    end
  end

  // numerator request
  logic         num_take_input;
  logic         num_take_drain;
  logic         num_take_context;
  logic         num_take;
  logic         num_take_write;
  logic         num_we_next;
  logic [7:0]   num_addr_next;
  logic [127:0] num_wdata_next;

  assign num_take_input = num_input & ip_num_req & (ip_num_slot == 2'(SLOT));
  assign num_take_drain = num_drain & dr_num_req & (dr_num_slot == 2'(SLOT));
  assign num_take_context = num_context & cx_num_req & (cx_num_slot == 2'(SLOT));
  assign num_take = num_take_input | num_take_drain | num_take_context;
  assign num_take_write = (num_take_input & ip_num_we) | (num_take_context & cx_num_we);

  always_comb begin
    num_we_next = (num_input & ip_num_we) | (num_context & cx_num_we);
    num_addr_next = ({8{num_input}} & ip_num_addr)
                  | ({8{num_drain}} & dr_num_addr)
                  | ({8{num_context}} & cx_num_addr);
    for (int g = 0; g < GROUPS; g++) begin
      num_wdata_next[g * GROUP_WIDTH +: GROUP_WIDTH] = num_data_context[g]
        ? cx_num_wdata[g * GROUP_WIDTH +: GROUP_WIDTH]
        : ip_num_wdata[g * GROUP_WIDTH +: GROUP_WIDTH];
    end
  end

  // estimate request
  logic         est_take_input;
  logic         est_take_context;
  logic         est_take;
  logic         est_take_write;
  logic         est_we_next;
  logic [7:0]   est_addr_next;
  logic [127:0] est_wdata_next;

  assign est_take_input = est_input & ip_est_req & (ip_est_slot == 2'(SLOT));
  assign est_take_context = est_context & cx_est_req & (cx_est_slot == 2'(SLOT));
  assign est_take = est_take_input | est_take_context;
  assign est_take_write = (est_take_input & ip_est_we) | (est_take_context & cx_est_we);

  always_comb begin
    est_we_next = (est_input & ip_est_we) | (est_context & cx_est_we);
    est_addr_next = ({8{est_input}} & ip_est_addr)
                  | ({8{est_context}} & cx_est_addr);
    for (int g = 0; g < GROUPS; g++) begin
      est_wdata_next[g * GROUP_WIDTH +: GROUP_WIDTH] = est_data_context[g]
        ? cx_est_wdata[g * GROUP_WIDTH +: GROUP_WIDTH]
        : ip_est_wdata[g * GROUP_WIDTH +: GROUP_WIDTH];
    end
  end

  // numerator input registers
  logic         num_ce;
  logic         num_we;
  logic [7:0]   num_addr;
  logic [127:0] num_wdata;
  logic         num_read;
  logic [127:0] num_sram_rdata;
  logic [127:0] num_out;
  logic         num_request_clk;
  logic         num_write_clk;
  logic         num_out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      num_ce <= 1'b0;
      num_read <= 1'b0;
    end else begin
      num_ce <= num_take;
      num_read <= num_ce & ~num_we;
    end
  end

  clk_gate u_num_request_gate (
    .clk         (clk),
    .enable      (num_take),
    .test_enable (scan_en),
    .gclk        (num_request_clk)
  );

  always_ff @(posedge num_request_clk) begin
    num_we <= num_we_next;
    num_addr <= num_addr_next;
  end

  clk_gate u_num_write_gate (
    .clk         (clk),
    .enable      (num_take_write),
    .test_enable (scan_en),
    .gclk        (num_write_clk)
  );

  always_ff @(posedge num_write_clk) begin
    num_wdata <= num_wdata_next;
  end

  sram_sp_256x128 u_num (
    .clk   (clk),
    .ce    (num_ce),
    .we    (num_we),
    .addr  (num_addr),
    .wdata (num_wdata),
    .rdata (num_sram_rdata)
  );

  // numerator output register, loaded only after a read
  clk_gate u_num_out_gate (
    .clk         (clk),
    .enable      (num_read),
    .test_enable (scan_en),
    .gclk        (num_out_clk)
  );

  always_ff @(posedge num_out_clk) begin
    num_out <= num_sram_rdata;
  end

  assign num_rdata = num_out;

  // estimate input registers
  logic         est_ce;
  logic         est_we;
  logic [7:0]   est_addr;
  logic [127:0] est_wdata;
  logic         est_read;
  logic [127:0] est_sram_rdata;
  logic [127:0] est_out;
  logic         est_request_clk;
  logic         est_write_clk;
  logic         est_out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_ce <= 1'b0;
      est_read <= 1'b0;
    end else begin
      est_ce <= est_take;
      est_read <= est_ce & ~est_we;
    end
  end

  clk_gate u_est_request_gate (
    .clk         (clk),
    .enable      (est_take),
    .test_enable (scan_en),
    .gclk        (est_request_clk)
  );

  always_ff @(posedge est_request_clk) begin
    est_we <= est_we_next;
    est_addr <= est_addr_next;
  end

  clk_gate u_est_write_gate (
    .clk         (clk),
    .enable      (est_take_write),
    .test_enable (scan_en),
    .gclk        (est_write_clk)
  );

  always_ff @(posedge est_write_clk) begin
    est_wdata <= est_wdata_next;
  end

  sram_sp_256x128 u_est (
    .clk   (clk),
    .ce    (est_ce),
    .we    (est_we),
    .addr  (est_addr),
    .wdata (est_wdata),
    .rdata (est_sram_rdata)
  );

  // estimate output register, loaded only after a read
  clk_gate u_est_out_gate (
    .clk         (clk),
    .enable      (est_read),
    .test_enable (scan_en),
    .gclk        (est_out_clk)
  );

  always_ff @(posedge est_out_clk) begin
    est_out <= est_sram_rdata;
  end

  assign est_rdata = est_out;

endmodule
