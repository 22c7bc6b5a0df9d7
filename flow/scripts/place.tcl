# Placement
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(LEVEL_DIR)/5_scan.odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(SET_RC_TCL)

# Technology rules held in this session
source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
pad_wide_cells
set_clock_layers

# Global placement, with the scan flops free to resize
set_dont_use [string map {SDF* SDFL*} $::env(DONT_USE_CELLS)]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Rename each net that bears a port's name but not its pin. The netlist writer writes such a name as the port's own
# bit and so joins the two nets: port buffering left the last flop of scan chain 1 on a net named scan_out[1], which
# closed a loop through the port in run 06.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set new_name "[regsub -all {[][]} [$bterm getName] _]inside"
    $net rename $new_name
    puts "Renamed net [$bterm getName], which is not on its port, to $new_name"
  }
}

# Legalize
detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $::env(LEVEL_DIR)/6_place.timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -slack_max 0 -format summary >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
tee -file $::env(LEVEL_DIR)/6_place.area.rpt {report_design_area}
report_tns
report_wns

# Count threshold voltages
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor] && [dict exists $counts $flavor]} {
    dict incr counts $flavor
    incr total
  }
}
dict for {flavor count} $counts {
  puts [format "Vt %-2s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}

write_db $::env(LEVEL_DIR)/6_place.odb

# Picture
save_image -resolution 0.1 $::env(LEVEL_DIR)/6_place.png
