// Bad input for the unit table: the inverter is fed by a tie cell and drives
// nothing, so it reaches no unit and the table must fail.
module pusch_rx(clk_core, elem_valid, elem_ready);
  input clk_core;
  input elem_valid;
  output elem_ready;
  wire tied;
  wire stray;
  wire valid_n;
  wire ready_n;
  TIEHIx1_ASAP7_75t_L _000001_ (
    .H(tied)
  );
  INVx1_ASAP7_75t_L _000002_ (
    .A(tied),
    .Y(stray)
  );
  INVx1_ASAP7_75t_L _000003_ (
    .A(elem_valid),
    .Y(valid_n)
  );
  DFFHQNx1_ASAP7_75t_L \u_align.ready_q$_DFF_P_  (
    .QN(ready_n),
    .CLK(clk_core),
    .D(valid_n)
  );
  INVx1_ASAP7_75t_L _000004_ (
    .A(ready_n),
    .Y(elem_ready)
  );
endmodule
