// First-in first-out buffer of the context store, one gated register bank per entry
module store_fifo #(
  parameter int WIDTH = 129,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write,
  input  logic [WIDTH-1:0] wdata,

  input  logic             read,
  output logic             nonempty,
  output logic [WIDTH-1:0] rdata
);

  // The read pointer is copied, one copy for each group of 8 bits of the output,
  // about 16 loads a copy.
  localparam int GROUP_WIDTH = 8;
  localparam int GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]             write_pointer_q;
  logic [GROUPS-1:0][DEPTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]       count_q;
  logic [WIDTH-1:0]             entry [DEPTH];

  logic                         pop;

  assign nonempty = count_q != '0;
  assign pop = read & nonempty;

  // pointers, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (write) begin
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      end
      count_q <= count_q + COUNT_WIDTH'(write) - COUNT_WIDTH'(pop);
    end
  end

  // The read pointer copies take a gated clock, so a late read drives one gate
  // enable rather than an enable on every copy.
  logic read_clk;

  clk_gate u_read_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_pointer_q <= {GROUPS{DEPTH'(1)}};
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        read_pointer_q[g] <= {read_pointer_q[g][DEPTH-2:0], read_pointer_q[g][DEPTH-1]};
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value_q;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (write & write_pointer_q[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= wdata;
    end

    assign entry[i] = value_q;
  end

  // head
  always_comb begin
    rdata = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = g * GROUP_WIDTH; b < (g + 1) * GROUP_WIDTH && b < WIDTH; b++) begin
        for (int i = 0; i < DEPTH; i++) begin
          rdata[b] = rdata[b] | (read_pointer_q[g][i] & entry[i][b]);
        end
      end
    end
  end

endmodule
