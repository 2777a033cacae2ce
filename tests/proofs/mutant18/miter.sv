// recip against its mutant, both from any start state
module miter (
  input  logic        clk,
  input  logic [31:0] den,
  input  logic [31:0] noise
);

  logic [1:0][15:0] design_r;
  logic [1:0][15:0] mutant_r;
  logic [4:0]       design_e;
  logic [4:0]       mutant_e;

  recip u_design (.clk (clk), .den (den), .noise (noise), .r (design_r), .e (design_e));
  recip_mutant u_mutant (.clk (clk), .den (den), .noise (noise), .r (mutant_r), .e (mutant_e));

  // outputs after the seventh edge
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  always_comb begin
    if (edges == 3'd7) begin
      assert (design_r == mutant_r && design_e == mutant_e);
    end
  end

endmodule
