// normalize against its mutant, both from any start state
module miter (
  input  logic               clk,
  input  logic signed [15:0] num_i,
  input  logic signed [15:0] num_q,
  input  logic [1:0][15:0]   r,
  input  logic [4:0]         e
);

  logic [20:0][15:0] design_i;
  logic [20:0][15:0] design_q;
  logic [20:0][15:0] mutant_i;
  logic [20:0][15:0] mutant_q;

  normalize u_design (
    .clk (clk), .num_i (num_i), .num_q (num_q), .r (r), .e (e), .x_i (design_i), .x_q (design_q)
  );

  normalize_mutant u_mutant (
    .clk (clk), .num_i (num_i), .num_q (num_q), .r (r), .e (e), .x_i (mutant_i), .x_q (mutant_q)
  );

  // outputs after the third edge
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd3) begin
      assert (design_i == mutant_i && design_q == mutant_q);
    end
  end

endmodule
