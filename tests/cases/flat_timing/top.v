// Small top with two copies of the partition for the flat timing check
module case_top (clk, scan_en, din, dout);
  input clk;
  input scan_en;
  input din;
  output dout;

  wire clk_leaf;
  wire n_din;
  wire n_launch;
  wire n_between;
  wire n_back;
  wire n_capture;

  BUFx4_ASAP7_75t_L u_clock_buffer (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L u_in_buffer (.A(din), .Y(n_din));
  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk_leaf), .D(n_din), .QN(n_launch));
  case_partition u_part0 (.clk(clk_leaf), .scan_en(scan_en), .d_in(n_launch), .q_out(n_between));
  case_partition u_part1 (.clk(clk_leaf), .scan_en(scan_en), .d_in(n_between), .q_out(n_back));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk_leaf), .D(n_back), .QN(n_capture));
  BUFx2_ASAP7_75t_L u_out_buffer (.A(n_capture), .Y(dout));
endmodule
