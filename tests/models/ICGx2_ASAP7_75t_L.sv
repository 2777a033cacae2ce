// Simulation model of the kit's integrated clock gate
`timescale 1ns/1ps

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  // The enable is latched while the clock is low, so GCLK never glitches.
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
