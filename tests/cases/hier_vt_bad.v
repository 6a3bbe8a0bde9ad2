// ====================================================================
// hier_vt_bad.v   Netlist over the SLVT limit, LVT flop and clock
// ====================================================================

module vt_bad (clk, a, b, q);
 input clk;
 input a;
 input b;
 output q;

 wire clk_leaf;
 wire n1;
 wire n2;

 BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 NAND2xp5_ASAP7_75t_SL _1_ (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL _2_ (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_L \q_reg$_DFF_P_  (.CLK(clk_leaf),
    .D(n2),
    .QN(q));
 TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
endmodule
