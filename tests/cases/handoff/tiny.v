// Small block netlist for the hand-off read-back test
module tiny (clk, d, q);
  input clk;
  input [2:0] d;
  output [2:0] q;

  DFFHQNx1_ASAP7_75t_L q_reg_0 (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L q_reg_1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L q_reg_2 (.CLK(clk), .D(d[2]), .QN(q[2]));
endmodule
