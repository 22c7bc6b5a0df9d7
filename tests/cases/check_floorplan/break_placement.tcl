# Placed partition with one floorplan or scan fault

# Copy SOURCE_DB into CASE_DB with the fault of CASE (macro_orientation, broken_chain or pin_layer)
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Mirror the first FIFO macro, so that its pins face east
if {$::env(CASE) eq "macro_orientation"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      $inst setPlacementStatus FIRM
      break
    }
  }
}

# Cut a scan chain at the scan input of one flop
if {$::env(CASE) eq "broken_chain"} {
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL" && [[$si getNet] getName] ne "scan_in\[0\]"} {
      $si disconnect
      break
    }
  }
}

# Move core_clk to M4
if {$::env(CASE) eq "pin_layer"} {
  set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[ord::get_db_tech] findLayer M4]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer {*}$bounds
}

write_db $::env(CASE_DB)
