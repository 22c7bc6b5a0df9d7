// Small partition for the targets report
module xpt_partition (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  wire clock_leaf;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  BUFx4_ASAP7_75t_L u_clock_buffer (.A(core_clk), .Y(clock_leaf));
  BUFx2_ASAP7_75t_R u_in_buffer (.A(d), .Y(n0));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clock_leaf), .D(n0), .QN(n1));
  INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clock_leaf), .D(n2), .QN(n3));
  NAND2x1_ASAP7_75t_R u_gate (.A(n3), .B(n1), .Y(n4));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clock_leaf), .D(n4), .QN(n5));
  INVx2_ASAP7_75t_L u_out (.A(n5), .Y(q));
endmodule
