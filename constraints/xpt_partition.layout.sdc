# Partition layout and view constraints
set core_period 941

# Clocks
# Give the clock port no driving cell, because write_timing_model would add that cell's delay to every arc.
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Modes
# Leave scan_en free, so that hold repair and the views cover the shift paths with the functional ones.

source [file join [file dirname [info script]] xpt_partition.common.sdc]
