// Two-entry buffer behind a registered ready, for a valid/ready input at a pin
module skid_buffer #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The head's source select is copied, one copy for each group of 5 bits. A bit
  // of the head mux takes about three loads of its select, so a copy drives 15.
  localparam int GROUP_WIDTH = 5;
  localparam int GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  logic              ready_q;
  logic              head_valid_q;
  logic              spare_valid_q;
  logic [GROUPS-1:0] from_spare_q;
  logic [WIDTH-1:0]  head_q;
  logic [WIDTH-1:0]  spare_q;

  logic              accept;
  logic              pop;
  logic              head_load;
  logic              spare_load;
  logic              head_valid_next;
  logic              spare_valid_next;
  logic [WIDTH-1:0]  head_next;

  assign in_ready = ready_q & rst_n;
  assign accept = in_valid & in_ready;
  assign out_valid = head_valid_q;
  assign pop = head_valid_q & out_ready;

  // A beat goes to the head when it is free, else to the spare entry.
  assign head_load = (pop | ~head_valid_q) & (spare_valid_q | accept);
  assign spare_load = accept & head_valid_q & ~pop;
  assign head_valid_next = head_load | (head_valid_q & ~pop);
  assign spare_valid_next = spare_load | (spare_valid_q & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      from_spare_q <= '0;
    end else begin
      ready_q <= enable & ~(head_valid_next & spare_valid_next);
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      from_spare_q <= {GROUPS{spare_valid_next}};
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = g * GROUP_WIDTH; b < (g + 1) * GROUP_WIDTH && b < WIDTH; b++) begin
        head_next[b] = from_spare_q[g] ? spare_q[b] : in_data[b];
      end
    end
  end

  // entries
  logic head_clk;
  logic spare_clk;

  clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  clk_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= in_data;
  end

  assign out_data = head_q;

endmodule
