# Small case constraints with port budgets from at_mean_arrival, in ps. With the case's slow wires on clk_slow and
# on the partitions' gated clock, the budgets pass by about 20 ps against u_mid, the top's register nearest the mean
# of the top's registers on the extracted wires. Taken over every register they miss at din, and taken before the
# parasitics they miss at dout.
create_clock -name clk -period 500 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 4 [get_ports dout]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 368 [get_ports din]
set_input_delay {*}$outside -min 40 [get_ports din]
set_output_delay {*}$outside -max 395 [get_ports dout]
set_output_delay {*}$outside -min 0 [get_ports dout]
