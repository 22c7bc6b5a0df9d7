// Small placed case for the technology rule report
module small (input core_clk, input a, input b, input c, input d, input e, output y);
  wire clock_leaf, n1, n2, n3, q1, q2;
  BUFx4_ASAP7_75t_L u_clock_buffer (.A(core_clk), .Y(clock_leaf));
  AO221x1_ASAP7_75t_L u_wide1 (.A1(a), .A2(b), .B1(c), .B2(d), .C(e), .Y(n1));
  AO221x1_ASAP7_75t_L u_wide2 (.A1(n1), .A2(b), .B1(q1), .B2(d), .C(e), .Y(n2));
  AO221x1_ASAP7_75t_L u_wide3 (.A1(n2), .A2(a), .B1(q2), .B2(c), .C(e), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clock_leaf), .D(n2), .QN(q1));
  DFFHQNx1_ASAP7_75t_L u_flop2 (.CLK(clock_leaf), .D(n3), .QN(q2));
  INVx2_ASAP7_75t_L u_out (.A(q2), .Y(y));
endmodule
