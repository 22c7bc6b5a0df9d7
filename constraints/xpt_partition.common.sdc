# Partition constraints common to both modes

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the FIFO macros by 10% in place of 5% because they have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets
# Every partition port is registered inside the partition, and every port is on core_clk.
#
# West inputs. The top's input register drives the bus across at most 330 um of buffered wire to
# the partition's west edge, and the other west inputs come from top registers at most as far away.
# At SS with the 5% derate, a DFFHQNx2 clock-to-output into the first wire segment is 94 ps and a
# BUFx4 repeater every 50 um of M6 is 49 ps, so 330 um costs the top about 94 + 7 x 49 = 437 ps.
# The budget of 600 ps leaves the top 163 ps for the fanout to four partitions and for detours, and
# the partition 941 - 600 - 28 = 313 ps from the pin to its register. The least delay is a top
# register's clock-to-output at FF, above 20 ps.
#
# West outputs. They go to top registers at most 330 um away, so they take the same 600 ps outside.
#
# East outputs. Each output register drives one top-level buffer in the strip along the east edge
# and the port, which has 375 ps outside. A BUFx4 with the port load and a few microns of wire
# takes about 50 ps at SS, so the budget is 375 + 50 + 25 ps spare = 450 ps, leaving the partition
# 941 - 450 - 28 = 463 ps from its clock to the pin.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set west_inputs [get_ports {rst_n scan_in* in_* abuf_note_* abuf_rsp_* sw_* cfg_*}]
set_input_delay {*}$core_outside -max 600 $west_inputs
set_input_delay {*}$core_outside -min 20 $west_inputs

set west_outputs [get_ports {scan_out* abuf_req_* stat_*}]
set_output_delay {*}$core_outside -max 600 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

set east_outputs [get_ports {out_*}]
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
