# Partition functional mode
set core_period 941

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Case analysis
# Hold test_mode low because the functional mode has no test bypass.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because the scan flops take D in the functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xpt_partition.common.sdc]
