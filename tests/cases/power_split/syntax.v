// ====================================================================
// syntax.v   Small tile with a concatenation on a pin
// ====================================================================

module small_tile (clk,
    ld_valid,
    scan_en,
    scan_in,
    ld_data,
    ld_row,
    wb_data,
    op_data,
    op_valid);
 input clk;
 input ld_valid;
 input scan_en;
 input scan_in;
 input [0:0] ld_data;
 input [0:0] ld_row;
 input [0:0] wb_data;
 output [0:0] op_data;
 output op_valid;

 wire clknet_0;
 wire clknet_1;
 wire ld_gclk;
 wire gclk0;
 wire ld_q0;
 wire wb_q0;
 wire row_q0;
 wire e_q0;
 wire n1;
 wire n2;
 wire n3;
 wire spare_low;

 assign op_valid = row_q0;
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_R \u_input.g_gate[0].u_ld_gate.u_icg  (.CLK(clknet_0),
    .ENA(ld_valid),
    .SE(scan_en),
    .GCLK(ld_gclk));
 SDFHx1_ASAP7_75t_R \u_input.ld_data_q[0]$_DFF_P_  (.CLK(ld_gclk),
    .QN(ld_q0),
    .D(ld_data[0]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_input.wb_data_q[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(wb_q0),
    .D(wb_data[0]),
    .SE(scan_en),
    .SI(ld_q0));
 SDFHx1_ASAP7_75t_R \u_input.ld_row_q[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(row_q0),
    .D(ld_row[0]),
    .SE(scan_en),
    .SI(wb_q0));
 INVx1_ASAP7_75t_R _1_ (.A(ld_q0),
    .Y(n1));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(wb_q0),
    .Y(n2));
 NAND2x1_ASAP7_75t_R _2_ (.A(n1),
    .B({n2, n1}),
    .Y(n3));
 ICGx1_ASAP7_75t_R \u_lane_bank.g_row[0].g_element[0].u_gate.u_icg  (.CLK(clknet_0),
    .ENA(row_q0),
    .SE(scan_en),
    .GCLK(gclk0));
 BUFx2_ASAP7_75t_R clkbuf_1 (.A(gclk0),
    .Y(clknet_1));
 SDFHx1_ASAP7_75t_R \u_lane_bank.g_row[0].g_element[0].element_q[0]$_DFF_P_  (.CLK(clknet_1),
    .QN(e_q0),
    .D(n3),
    .SE(scan_en),
    .SI(row_q0));
 INVx1_ASAP7_75t_R _3_ (.A(e_q0),
    .Y(op_data[0]));
 TIELOx1_ASAP7_75t_R spare_tie (.L(spare_low));
 INVx1_ASAP7_75t_R spare_inv (.A(spare_low));
endmodule
