# Partition layout and view constraints
set core_period 941

# Clocks
# Give the clock port no driving cell, because write_timing_model would add that cell's delay to every arc.
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Modes
# Leave scan_en free, so that hold repair and the views cover the shift paths with the functional ones.

source [file join [file dirname [info script]] xpt_partition.common.sdc]

# Port setup margin
# Tighten the output budgets by 30 ps in the layout stages. With both corners loaded in one session, at_mean_arrival
# takes the register nearest the mean at both corners, and in run 21 that register stood 28 ps after the slow
# corner's mean, where signoff, which times one corner at a time, takes one at the mean. The flow then saw 28 ps
# more setup at the outputs than signoff (+20.9 ps against -7.5 ps at abuf_req_addr[5]). The budgets are the common
# constraints' 600 and 450 ps.
set port_setup_margin 30
set_output_delay {*}$core_outside -max [expr {600 + $port_setup_margin}] $west_outputs
set_output_delay {*}$core_outside -max [expr {450 + $port_setup_margin}] $east_outputs
