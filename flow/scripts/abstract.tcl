# Partition abstract
read_db $::env(LEVEL_DIR)/4_pdn.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Write the abstract with the whole outline as an obstruction on every routing layer up to the level's top layer.
# The obstructions then depend on the outline alone, not on the routes, so the top can be built and routed while
# the partition's routing and ECO go on. Pins and supply pins are placed by the floorplan and the grid.
set written $::env(LEVEL_DIR)/4_abstract.lef
write_abstract_lef $written
set die [$block getDieArea]
set rect [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstruction [list "  OBS"]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend obstruction "    LAYER [$layer getName] ;" "      RECT $rect ;"
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}
lappend obstruction "  END"

# Replace the written obstructions
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set in_obstruction 0
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    continue
  }
  if {$in_obstruction} {
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      lappend output {*}$obstruction
      incr replaced
    }
    continue
  }
  if {[regexp {^END xpt_partition} $line] && $replaced == 0} {
    lappend output {*}$obstruction
    incr replaced
  }
  lappend output $line
}
if {$replaced != 1} {
  error "Found $replaced obstruction sections in $written, where one was expected"
}
set channel [open $::env(LEVEL_DIR)/xpt_partition.lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "Wrote the abstract with obstructions over $rect on the routing layers up to $::env(MAX_ROUTING_LAYER)"
