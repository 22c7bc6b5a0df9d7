# Small case for the technology rule report

# Build case CASE (good, pin_access, short_detour, no_padding, clock_layer, m7_track or m7_via) into CASE_DB;
# each bad case breaks one rule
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

# Draw wires on a net, each path a layer, an x and a span in y in microns, with an optional via at its top end
proc draw {net_name paths} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set wire [odb::dbWire_create [$block findNet $net_name]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer_name x y_min y_max via_name
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    $encoder addPoint $x [expr {round($y_min * $dbu)}]
    $encoder addPoint $x [expr {round($y_max * $dbu)}]
    if {$via_name ne ""} {
      $encoder addTechVia [$tech findVia $via_name]
    }
  }
  $encoder end
}

# Clock trunk from the port to the clock buffer, with a drop of 0.15 um on M3 in the pin_access case and a piece of
# 0.4 um in the short_detour case
set m5_track [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] 40]}]
set m3_track [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX] 40]}]
if {$::env(CASE) eq "clock_layer"} {
  draw core_clk [list [list M3 $m3_track 0.5 2.7]]
} elseif {$::env(CASE) eq "pin_access"} {
  draw core_clk [list [list M5 $m5_track 0.5 2.7] [list M3 $m3_track 0.5 0.65]]
} elseif {$::env(CASE) eq "short_detour"} {
  draw core_clk [list [list M5 $m5_track 0.5 2.7] [list M3 $m3_track 0.5 0.9]]
} else {
  draw core_clk [list [list M5 $m5_track 0.5 2.7]]
}

# Signal on M7, track 41 is a signal track and track 40 is kept free; in the m7_via case an M6 wire ends in a via up
# to M7 on the kept-free track
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
if {$::env(CASE) eq "m7_track"} {
  draw n1 [list [list M7 [lindex $m7_tracks 40] 0.5 2.7]]
} elseif {$::env(CASE) eq "m7_via"} {
  draw n1 [list [list M7 [lindex $m7_tracks 41] 0.5 2.7] [list M6 [lindex $m7_tracks 40] 1.0 1.0 VIA67]]
} else {
  draw n1 [list [list M7 [lindex $m7_tracks 41] 0.5 2.7]]
}

write_db $::env(CASE_DB)
