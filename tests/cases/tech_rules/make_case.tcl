# Small case for the technology rule report

# Build case CASE (good, no_padding, clock_layer or m7_track) into CASE_DB; each bad case breaks one rule
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog [file join [file dirname [info script]] small.v]
link_design small

# Outline, rows and tracks
initialize_floorplan -die_area {0 0 12 3.24} -core_area {1.08 1.08 10.908 2.16} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Legalize every cell from the middle of the block, padded unless this is the no_padding case
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  $inst setLocation [expr {6 * $dbu}] [expr {round(1.08 * $dbu)}]
  $inst setPlacementStatus PLACED
}
if {$::env(CASE) ne "no_padding"} {
  set_placement_padding -masters {AO221x1_ASAP7_75t_L} -left 1 -right 1
}
detailed_placement

# Draw one straight wire on a layer at an x
proc draw {net_name layer_name x} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set wire [odb::dbWire_create [$block findNet $net_name]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x [expr {round(0.5 * $dbu)}]
  $encoder addPoint $x [expr {round(2.7 * $dbu)}]
  $encoder end
}

# Clock trunk from the port to the clock buffer
set m5_track [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] 40]}]
set m3_track [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX] 40]}]
if {$::env(CASE) eq "clock_layer"} {
  draw core_clk M3 $m3_track
} else {
  draw core_clk M5 $m5_track
}

# Signal on M7, track 41 is a signal track and track 40 is kept free
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
if {$::env(CASE) eq "m7_track"} {
  draw n1 M7 [lindex $m7_tracks 40]
} else {
  draw n1 M7 [lindex $m7_tracks 41]
}

write_db $::env(CASE_DB)
