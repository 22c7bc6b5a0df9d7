# Hand-off LEF and Liberty read in OpenROAD
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)

# Read the abstract after the kit's technology LEF
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$views/$level.lef has no macro $level"
}
set signals 0
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supplies
  } else {
    incr signals
  }
}
puts "OpenROAD read $level.lef: [$master getWidth] x [$master getHeight] DBU, $signals signal pins, $supplies supply pins"

# Read each corner's view
foreach corner {slow typical fast} {
  read_liberty $views/${level}_$corner.lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {![llength $cell]} {
    error "${level}_$corner.lib has no cell $level"
  }
  puts "OpenROAD read ${level}_$corner.lib: [llength [get_lib_pins ${level}_$corner/$level/*]] ports"
}
puts "READ PASS: $level"
