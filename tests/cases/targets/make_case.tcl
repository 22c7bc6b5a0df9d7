# Small cases for the targets report

# Build case CASE of level CASE_LEVEL into CASE_DIR. The partition cases are good and slvt_share, which swaps most of
# its cells to SLVT. The top cases are good, wide_channel and aspect, and take the good partition's abstract from
# PARTITION_DIR.
set here [file dirname [info script]]
source $here/../../../scripts/liberty.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set case $::env(CASE)
set case_dir $::env(CASE_DIR)
file mkdir $case_dir
foreach file [liberty_files slow] {
  read_liberty $file
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Round a length in um down to whole units of a step
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

if {$::env(CASE_LEVEL) eq "partition"} {
  read_verilog $here/partition.v
  link_design xpt_partition
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Size two rows of core to hold the cells at 56%
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set width [snap [expr {$area / (0.56 * 0.54)}] 0.054]
  initialize_floorplan -die_area [list 0 0 [expr {$width + 2.16}] 2.7] \
    -core_area [list 1.08 1.08 [expr {$width + 1.08}] 1.62] -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  place_pins -hor_layers M4 -ver_layers M5
  write_db $case_dir/2_floorplan.odb

  # Swap every cell but the clock buffer and the inverter to SLVT
  if {$case eq "slvt_share"} {
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[$inst getName] ni {u_clock_buffer u_inverter} && [regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      }
    }
  }

  # Legalize the cells from the middle of the core
  foreach inst [$block getInsts] {
    $inst setLocation [expr {round(($width / 2 + 1.08) * $dbu)}] [expr {round(1.08 * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  write_db $case_dir/final.odb

  # Parasitics and views, the fast view a copy of the slow one because the top cases judge only geometry
  source $platform/setRC.tcl
  read_sdc $here/case.sdc
  estimate_parasitics -placement -spef_file $case_dir/final.spef
  write_abstract_lef $case_dir/xpt_partition.lef
  write_timing_model -library_name xpt_partition_slow $case_dir/xpt_partition_slow.lib
  file copy -force $case_dir/xpt_partition_slow.lib $case_dir/xpt_partition_fast.lib
} else {
  read_lef $::env(PARTITION_DIR)/xpt_partition.lef
  read_liberty $::env(PARTITION_DIR)/xpt_partition_slow.lib
  read_verilog $here/top.v
  link_design muhabura_xpt
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Outline and channel of each case, in um
  set gap [dict get {good 2.16 wide_channel 12.15 aspect 2.16} $case]
  lassign [dict get {good {10.8 13.5} wide_channel {16.2 21.6} aspect {10.8 16.2}} $case] die_width die_height
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  place_pins -hor_layers M4 -ver_layers M5

  # Stack the partitions on the rows from the south, the channel between them
  set y 2.16
  foreach name {u_part0 u_part1} {
    set inst [$block findInst $name]
    $inst setLocation [expr {round(2.16 * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $gap}]
  }

  # Legalize the top's own cells along the south edge
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      $inst setLocation [expr {round(5.4 * $dbu)}] [expr {round(1.08 * $dbu)}]
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  write_db $case_dir/final.odb

  # Parasitics
  source $platform/setRC.tcl
  read_sdc $here/case.sdc
  estimate_parasitics -placement -spef_file $case_dir/final.spef
}
puts "Built case $case in $case_dir"
