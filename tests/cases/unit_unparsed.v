// Bad input for the unit table: the first inverter has lost its semicolon, so
// two instances read as one and the totals cannot match the netlist.
module pusch_rx(clk_core, elem_valid, elem_ready);
  input clk_core;
  input elem_valid;
  output elem_ready;
  wire valid_n;
  wire ready_n;
  INVx1_ASAP7_75t_L _000001_ (
    .A(elem_valid),
    .Y(valid_n)
  )
  DFFHQNx1_ASAP7_75t_L \u_align.ready_q$_DFF_P_  (
    .QN(ready_n),
    .CLK(clk_core),
    .D(valid_n)
  );
  INVx1_ASAP7_75t_L _000002_ (
    .A(ready_n),
    .Y(elem_ready)
  );
endmodule
