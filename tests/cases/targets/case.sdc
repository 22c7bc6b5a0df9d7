# Small case constraints, in ps
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock core_clk 100 [get_ports d]
set_output_delay -clock core_clk 100 [get_ports q]
