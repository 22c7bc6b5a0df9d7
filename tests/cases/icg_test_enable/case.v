// Clock gate between two flops
module icg_case (clk, enable, scan_en, din, dout);
  input clk;
  input enable;
  input scan_en;
  input din;
  output dout;

  wire n_launch;
  wire gated_clk;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(din), .QN(n_launch));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(gated_clk), .D(n_launch), .QN(dout));
endmodule
