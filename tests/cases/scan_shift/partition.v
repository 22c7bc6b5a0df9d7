// Small scan-stitched partition
module xpt_partition (core_clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire clknet_1;
 wire clknet_2;
 wire clknet_3;
 wire clknet_4;
 wire clknet_5;
 wire clknet_6;
 wire clknet_7;
 wire next_0;
 wire next_1;
 wire q0;
 wire q0_held;
 wire q1;
 wire q1_inverted;
 wire q2;
 wire q3;
 wire q4;
 wire \u_count/scan_in_buffered ;

 ICGx1_ASAP7_75t_R clock_gate (.CLK(core_clk),
    .ENA(rst_n),
    .GCLK(gated_clk),
    .SE(scan_en));
 BUFx2_ASAP7_75t_R clock_buffer_1 (.A(gated_clk),
    .Y(clknet_1));
 BUFx2_ASAP7_75t_L clock_buffer_2 (.A(clknet_1),
    .Y(clknet_2));
 BUFx2_ASAP7_75t_SL clock_buffer_3 (.A(clknet_2),
    .Y(clknet_3));
 BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clknet_3),
    .Y(clknet_4));
 BUFx2_ASAP7_75t_L clock_buffer_5 (.A(clknet_4),
    .Y(clknet_5));
 BUFx2_ASAP7_75t_SL clock_buffer_6 (.A(clknet_5),
    .Y(clknet_6));
 BUFx2_ASAP7_75t_R clock_buffer_7 (.A(clknet_6),
    .Y(clknet_7));
 SDFHx1_ASAP7_75t_L \state_reg[0]$_DFF_P_  (.CLK(core_clk),
    .D(next_0),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 HB1xp67_ASAP7_75t_L hold_buffer (.A(q0),
    .Y(q0_held));
 SDFHx1_ASAP7_75t_SL \state_reg[1]$_DFF_P_  (.CLK(clknet_7),
    .D(next_1),
    .QN(q1),
    .SE(scan_en),
    .SI(q0_held));
 INVx1_ASAP7_75t_R scan_inverter (.A(q1),
    .Y(q1_inverted));
 SDFHx2_ASAP7_75t_L \state_reg[2]$_DFF_P_  (.CLK(clknet_3),
    .D(q1),
    .QN(q2),
    .SE(scan_en),
    .SI(q1_inverted));
 BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in[1]),
    .Y(\u_count/scan_in_buffered ));
 SDFHx1_ASAP7_75t_L \u_count/count_reg[0]$_DFF_P_  (.CLK(clknet_3),
    .D(q2),
    .QN(q3),
    .SE(scan_en),
    .SI(\u_count/scan_in_buffered ));
 SDFHx1_ASAP7_75t_L \u_count/count_reg[1]$_DFF_P_  (.CLK(core_clk),
    .D(q3),
    .QN(q4),
    .SE(scan_en),
    .SI(q3));
 SDFHx1_ASAP7_75t_L \u_count/count_reg[2]$_DFF_P_  (.CLK(clknet_1),
    .D(q4),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(q4));
 AND2x2_ASAP7_75t_R next_gate (.A(q0),
    .B(q4),
    .Y(next_0));
 INVx1_ASAP7_75t_R next_inverter (.A(q3),
    .Y(next_1));
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_1 ();
 assign scan_out[0] = q2;
endmodule
