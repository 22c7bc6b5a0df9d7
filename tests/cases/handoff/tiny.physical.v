// Small block netlist with physical cells for the hand-off read-back test
module tiny (VDD, VSS, clk, d, q);
  inout VDD;
  inout VSS;
  input clk;
  input [2:0] d;
  output [2:0] q;

  DFFHQNx1_ASAP7_75t_L q_reg_0 (.VDD(VDD), .VSS(VSS), .CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L q_reg_1 (.VDD(VDD), .VSS(VSS), .CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L q_reg_2 (.VDD(VDD), .VSS(VSS), .CLK(clk), .D(d[2]), .QN(q[2]));
  TAPCELL_ASAP7_75t_L tap_0 (.VDD(VDD), .VSS(VSS));
endmodule
