// LLR delay line of 24-entry segments, tapped after the number of segments in use
module delay_line #(
  parameter int WIDTH = 24,
  parameter int LENGTH = 24,
  parameter int SEGMENTS = 5
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [SEGMENTS-1:0] enable,
  input  logic [SEGMENTS:0]   tap,
  input  logic [WIDTH-1:0]    in,
  output logic [WIDTH-1:0]    out
);

  logic [WIDTH-1:0] segment_out [SEGMENTS+1];

  assign segment_out[0] = in;

  // Segments past the tap have their clock stopped. Odd stages hold the
  // complement, so the inverting flops need no inverters between them.
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic             segment_clk;
    logic [WIDTH-1:0] stage [LENGTH];

    clk_gate u_gate (
      .clk         (clk),
      .enable      (enable[s]),
      .test_enable (scan_en),
      .gclk        (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      stage[0] <= segment_out[s];
      for (int k = 1; k < LENGTH; k++) begin
        stage[k] <= ~stage[k-1];
      end
    end

    assign segment_out[s+1] = LENGTH % 2 == 0 ? ~stage[LENGTH-1] : stage[LENGTH-1];
  end

  // tap select, one-hot
  always_comb begin
    out = '0;
    for (int s = 0; s <= SEGMENTS; s++) begin
      if (tap[s]) begin
        out = out | segment_out[s];
      end
    end
  end

endmodule
