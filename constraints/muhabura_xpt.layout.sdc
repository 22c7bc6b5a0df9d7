# Top layout constraints
set core_period 941
set ahb_period 4000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]

# Modes
# Leave scan_en free, so that hold repair covers the shift paths with the functional ones.
# Hold test_mode low, because with it free the reset bypass makes a path from hresetn to ahb_hreadyout that no
# mode has at this period (pass 1 showed it at -233 ps against the two 2.0 ns budgets).
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] muhabura_xpt.common.sdc]
