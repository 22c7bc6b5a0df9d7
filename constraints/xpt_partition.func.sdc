# Partition functional mode
set core_period 941

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]

# Case analysis
# Hold scan_en low because the scan flops take D in the functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xpt_partition.common.sdc]
