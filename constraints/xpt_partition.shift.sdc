# Partition scan shift mode
set core_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]

# Case analysis
# Hold scan_en high because every scan flop takes SI while shifting.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] xpt_partition.common.sdc]
