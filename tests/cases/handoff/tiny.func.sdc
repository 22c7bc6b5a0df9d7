# Small block constraints, mode func
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 500 -clock clk -max [get_ports {d[*]}]
set_input_delay 20 -clock clk -min [get_ports {d[*]}]
set_output_delay 400 -clock clk -max [get_ports {q[*]}]
set_load 4 [get_ports {q[*]}]
