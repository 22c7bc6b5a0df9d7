# Top layout constraints
set core_period 941
set ahb_period 4000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]

# Modes
# Leave test_mode and scan_en free, so that hold repair covers the shift paths with the functional ones.

source [file join [file dirname [info script]] muhabura_xpt.common.sdc]
