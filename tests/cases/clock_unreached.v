// Bad input of the clock report: both clocks reach no register.
module clock_unreached (
    input  clk_core,
    input  clk_cfg,
    input  a,
    output y
);
    BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(y));
endmodule
