// Small partition for the flat timing check
module case_partition (clk, scan_en, d_in, q_out);
  input clk;
  input scan_en;
  input d_in;
  output q_out;

  wire n_in;
  wire n_q;
  wire gated_clk;

  BUFx2_ASAP7_75t_L u_in_buffer (.A(d_in), .Y(n_in));
  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(n_in), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(gated_clk), .D(n_in), .QN(n_q));
  INVx2_ASAP7_75t_L u_out_inverter (.A(n_q), .Y(q_out));
  INVx1_ASAP7_75t_L u_dummy_load (.A(gated_clk));
endmodule
