// Small top for the flat timing check's port reference: the top's registers on three clock branches, with the
// two partition copies of partition.v between u_launch and u_capture. u_launch and u_capture are on clk_leaf,
// u_mid two buffers later, and u_slow on its own branch clk_slow, to which the case's SPEF gives a slow wire.
module case_top (clk, scan_en, din, dout);
  input clk;
  input scan_en;
  input din;
  output dout;

  wire clk_leaf;
  wire clk_mid_0;
  wire clk_mid;
  wire clk_slow;
  wire n_din;
  wire n_launch;
  wire n_between;
  wire n_back;
  wire n_capture;
  wire n_mid;
  wire n_slow;

  BUFx4_ASAP7_75t_L u_clock_buffer (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L u_mid_buffer_0 (.A(clk_leaf), .Y(clk_mid_0));
  BUFx2_ASAP7_75t_L u_mid_buffer_1 (.A(clk_mid_0), .Y(clk_mid));
  BUFx4_ASAP7_75t_L u_slow_buffer (.A(clk), .Y(clk_slow));
  BUFx2_ASAP7_75t_L u_in_buffer (.A(din), .Y(n_din));
  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk_leaf), .D(n_din), .QN(n_launch));
  DFFHQNx1_ASAP7_75t_L u_mid (.CLK(clk_mid), .D(n_din), .QN(n_mid));
  DFFHQNx1_ASAP7_75t_L u_slow (.CLK(clk_slow), .D(n_din), .QN(n_slow));
  case_partition u_part0 (.clk(clk_leaf), .scan_en(scan_en), .d_in(n_launch), .q_out(n_between));
  case_partition u_part1 (.clk(clk_leaf), .scan_en(scan_en), .d_in(n_between), .q_out(n_back));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk_leaf), .D(n_back), .QN(n_capture));
  BUFx2_ASAP7_75t_L u_out_buffer (.A(n_capture), .Y(dout));
  INVx1_ASAP7_75t_L u_mid_load (.A(n_mid));
  INVx1_ASAP7_75t_L u_slow_load (.A(n_slow));
endmodule
