// Small top with two copies of the partition for the targets report
module muhabura_xpt (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  wire clock_leaf;
  wire n0;
  wire n1;
  wire n2;
  wire n3;

  BUFx4_ASAP7_75t_L u_clock_buffer (.A(core_clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clock_leaf), .D(d), .QN(n0));
  xpt_partition u_part0 (.core_clk(clock_leaf), .d(n0), .q(n1));
  xpt_partition u_part1 (.core_clk(clock_leaf), .d(n1), .q(n2));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clock_leaf), .D(n2), .QN(n3));
  INVx2_ASAP7_75t_L u_out (.A(n3), .Y(q));
endmodule
