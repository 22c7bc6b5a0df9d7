# Global routing and the repairs on its routes; detailed routing is a stage of its own, from the database
# written here
set started [clock seconds]
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
source $::env(PROJECT_DIR)/flow/scripts/figures.tcl
read_db $::env(LEVEL_DIR)/7_cts.odb
source $::env(SET_RC_TCL)

# Estimate the placed wires before the constraints, because the port budgets count from the register that
# at_mean_arrival finds nearest the mean clock arrival when they are read. Read on unloaded wires, as up to run 26,
# the budgets here could count from another register than the tree stage's, which reads them on the placement
# estimate, and signoff's. The wires are estimated again after the constraints, whose port loads they change.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/scripts/partition_hold.tcl
raise_partition_hold_uncertainty

# Technology rules held in this session
source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
pad_wide_cells
set_clock_layers
set_dont_use [string map {SDF* SDFL*} $::env(DONT_USE_CELLS)]

# Layers
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
set_layer_adjustments

# Route globally, keeping the database for a look at the congestion if it fails
proc route_globally {args} {
  set congestion $::env(LEVEL_DIR)/8_congestion.rpt
  # Let a trial run go on past overflow to reach a GDS, when ROUTE_ALLOW_CONGESTION is 1
  if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    lappend args -allow_congestion
  }
  if {[catch {global_route -congestion_report_file $congestion {*}$args} message]} {
    write_db $::env(LEVEL_DIR)/8_global_route_failed.odb
    error "Global routing overflowed, see $congestion: $message"
  }
  estimate_parasitics -global_routing
}

pin_access
route_globally -verbose

# Repair electrical limits, then legalize and route the moved nets again. Where MAX_WIRE_LENGTH is set, longer nets
# are buffered too, because the partitions' views give their input pins no slew limit: at the top a 250 um net to
# u_part3/scan_in[0] had an 835 ps edge that no check flagged.
set design_repair_options [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  lappend design_repair_options -max_wire_length $::env(MAX_WIRE_LENGTH)
}
repair_design {*}$design_repair_options
global_route -start_incremental
detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
route_globally -end_incremental

# Repair timing on the global routes, then legalize and route the moved nets again. Where ROUTE_REPAIR_DESIGN is 1,
# each round first repairs slew and capacitance again, because at the top the first two rounds' hold buffers and
# moves left 60 pins over the slew limit.
proc repair_round {} {
  if {[info exists ::env(ROUTE_REPAIR_DESIGN)] && $::env(ROUTE_REPAIR_DESIGN)} {
    repair_design {*}$::design_repair_options
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  repair_hold $::env(HOLD_SLACK_MARGIN)
  global_route -start_incremental
  detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
  route_globally -end_incremental
}

# Repair twice, so that the second round sees the routes that the first round's moves left. A fresh global route
# after the first round, in place of the incremental one, made new detours: the registers' clock arrival spread
# from 214-246 ps at placement to 222-324 ps, and setup fell from +15 ps to -145 ps.
repair_round
repair_round

# Repair slew and capacitance once more, because the last round's hold buffers load nets that repair_design has
# already passed. In run 11 one NAND2x1 over seven loads ended 0.341 ns at its loads after detailed routing, against
# 0.32 ns.
repair_design {*}$design_repair_options
global_route -start_incremental
detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
route_globally -end_incremental
report_check_types -max_slew -max_capacitance -violators > $::env(LEVEL_DIR)/8_global_route_electrical.rpt

# Find the pin access points again, because the detailed router reuses them and repair has added and moved cells
# since. With the first ones, it found no path to seven pins that had not moved.
pin_access

# Repair antennas on the global routes
repair_antennas -iterations 3
check_placement -verbose
global_connect

# Reports at global route
report_paths 8_global_route
report_figures 8_global_route $started
report_clock_detours 8_global_route
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LEVEL_DIR)/8_global_route.png

# Stop before detailed routing unless timing is nearly met: the database then goes to 8_global_route_unmet.odb, so
# that make does not take the stage for done
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup_slack < $::env(ROUTE_SETUP_SLACK_LIMIT) || $hold_slack < $::env(ROUTE_HOLD_SLACK_LIMIT)} {
  write_db $::env(LEVEL_DIR)/8_global_route_unmet.odb
  error [format "Timing at global route is too far from met for detailed routing: setup %.1f ps, hold %.1f ps" \
    $setup_slack $hold_slack]
}
write_db $::env(LEVEL_DIR)/8_global_route.odb
