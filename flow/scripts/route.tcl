# Detailed routing, from the global-route stage's database, whose guides it keeps
set started [clock seconds]
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(LEVEL_DIR)/8_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "8_global_route.odb holds no global routes"
}

# Layers, as in the global-route stage
source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
set_clock_layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route in detail, writing the violations after every pass to show where the passes spend their time
detailed_route -output_drc $::env(LEVEL_DIR)/8_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
set drc_count [drt::detailed_route_num_drvs]

# Check antennas on the detailed routes
check_antennas -report_file $::env(LEVEL_DIR)/8_route_antennas.rpt
set antenna_count [ant::antenna_violation_count]

# Save the routed database for the ECO stage, which extracts it, repairs what the detailed routes broke, and fills
set channel [open $::env(LEVEL_DIR)/8_route.figures.rpt w]
puts $channel "router violations $drc_count"
puts $channel "antenna violations $antenna_count"
puts $channel [format "runtime %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
close $channel
puts "Router violations $drc_count, antenna violations $antenna_count"
write_db $::env(LEVEL_DIR)/8_route.odb
