# Top constraints common to both modes

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the audio buffer macros by 10% in place of 5% because they have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# Clock crossings
# Bound hclk to core_clk paths to one core period, without hold, because they end on sync_2ff first
# stages or on shadow registers that load two synchronized cycles after the hold register settles.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
# Drop hold on hclk to core_clk paths because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound core_clk to hclk paths to one core period, without hold, because they end on sync_2ff first
# stages of the status bits and the acknowledge.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
# Drop hold on core_clk to hclk paths because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Core reset
# Bound core_rst_n to the clear pins of the core reset_sync by one core period, because it clears them
# asynchronously in every mode. The shift constraints time its bypass into the core as a tester input.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [all_registers -async_pins]
# Drop hold at those clear pins because the two stages synchronize the release, and in test mode the bypass
# leaves their output unused.
set_false_path -hold -from [get_ports core_rst_n] -to [all_registers -async_pins]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# Stream inputs
set_input_delay {*}$core_outside -max 425 [get_ports sdi_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports sdi_in_*]

# Stream outputs
set_output_delay {*}$core_outside -max 375 [get_ports sdi_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports sdi_out_*]

# Genlock strobes
set_input_delay {*}$core_outside -max 470 [get_ports genlock_*]
set_input_delay {*}$core_outside -min 0 [get_ports genlock_*]

# AHB-Lite
# Time hresetn as an AHB-Lite input, because it is released synchronously to hclk and the slave's address-phase
# flops sample it directly. Its asynchronous assertion reaches only the clear of the AHB reset_sync.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan chains
# Chains 0 to 7 are on core_clk and take the stream budgets; chain 8 is on hclk and takes the AHB-Lite ones.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 425 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 375 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ahb_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[8]}]
