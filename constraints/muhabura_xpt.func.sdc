# Top functional mode
set core_period 941
set ahb_period 4000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]

# Case analysis
# Hold test_mode low because the functional mode has no reset bypass.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] muhabura_xpt.common.sdc]
