# Small cases for the pin map

# Build case CASE into CASE_DB from the targets report's small partition: good has its pins placed on the edges,
# unplaced has none placed, and inside has its input d moved into the middle of the outline.
set here [file dirname [info script]]
source $here/../../../scripts/liberty.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set case $::env(CASE)
foreach file [liberty_files slow] {
  read_liberty $file
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $here/../targets/partition.v
link_design xpt_partition

# Outline of 10.8 x 5.4 um with its core inset by 1.08 um
initialize_floorplan -die_area {0 0 10.8 5.4} -core_area {1.08 1.08 9.72 4.32} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
if {$case ne "unplaced"} {
  place_pins -hor_layers M4 -ver_layers M5
}

# Move input d to a box of M4 in the middle
if {$case eq "inside"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [$block findBTerm d]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [expr {5 * $dbu}] [expr {2 * $dbu}] \
    [expr {round(5.2 * $dbu)}] [expr {round(2.024 * $dbu)}]
  $bpin setPlacementStatus PLACED
}
write_db $::env(CASE_DB)
puts "Built case $case in $::env(CASE_DB)"
