# Top scan shift mode
set core_period 10000
set ahb_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]

# Case analysis
# Hold test_mode high because the tester drives it high for the whole test.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high because every scan flop takes SI and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] muhabura_xpt.common.sdc]

# Core reset
# Time core_rst_n as a tester input on core_clk, with the budgets of scan_in[7:0], because the reset_sync bypass
# passes it straight to the synchronous resets of the core in test mode. Left unclocked, it would leave
# u_config_crossing/in_reset and each partition's rst_q, which take nothing else, without a constraint.
set_input_delay {*}$core_outside -max 425 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
