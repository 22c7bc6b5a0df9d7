// Small scan-stitched top
module muhabura_xpt (core_clk,
    hclk,
    core_rst_n,
    hresetn,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input hclk;
 input core_rst_n;
 input hresetn;
 input test_mode;
 input scan_en;
 input [8:0] scan_in;
 output [8:0] scan_out;

 wire part_out_0;
 wire part_out_1;
 wire part_out_2;
 wire part_out_3;
 wire part_out_4;
 wire part_out_5;
 wire part_out_6;
 wire part_out_7;
 wire hclk_q0;

 xpt_partition u_part0 (.core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({part_out_1, part_out_0}));
 xpt_partition u_part1 (.core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out({part_out_3, part_out_2}));
 xpt_partition u_part2 (.core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[5], scan_in[4]}),
    .scan_out({part_out_5, part_out_4}));
 xpt_partition u_part3 (.core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out({part_out_7, part_out_6}));
 SDFHx1_ASAP7_75t_L \top_reg[0]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(part_out_0));
 SDFHx1_ASAP7_75t_L \top_reg[1]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(part_out_1));
 SDFHx1_ASAP7_75t_L \top_reg[2]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(part_out_2));
 SDFHx1_ASAP7_75t_L \top_reg[3]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(part_out_3));
 SDFHx1_ASAP7_75t_L \top_reg[4]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[4]),
    .SE(scan_en),
    .SI(part_out_4));
 SDFHx1_ASAP7_75t_L \top_reg[5]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[5]),
    .SE(scan_en),
    .SI(part_out_5));
 SDFHx1_ASAP7_75t_L \top_reg[6]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[6]),
    .SE(scan_en),
    .SI(part_out_6));
 SDFHx1_ASAP7_75t_L \top_reg[7]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(scan_out[7]),
    .SE(scan_en),
    .SI(part_out_7));
 SDFHx1_ASAP7_75t_R \ahb_reg[0]$_DFF_P_  (.CLK(hclk),
    .D(1'b0),
    .QN(hclk_q0),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \ahb_reg[1]$_DFF_P_  (.CLK(hclk),
    .D(hclk_q0),
    .QN(scan_out[8]),
    .SE(scan_en),
    .SI(hclk_q0));
endmodule
