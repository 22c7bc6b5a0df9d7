# Hand-off netlists
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Count the physical-only cells: fill, tap and decap
set physical_only {}
set counts [dict create]
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master -> kind]} {
    dict incr counts $kind
    if {$master ni $physical_only} {
      lappend physical_only $master
    }
  }
}
puts "Physical-only cells: [dict get [dict merge {FILLER 0 TAPCELL 0 DECAP 0} $counts]]"

# Write the logical netlist without them
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST).v

# Write the physical netlist with them and the supply connections, as LVS reads it
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST).physical.v
puts "Wrote $::env(HANDOFF_NETLIST).v and $::env(HANDOFF_NETLIST).physical.v"
