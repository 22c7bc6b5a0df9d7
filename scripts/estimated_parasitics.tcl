# Netlist and estimated parasitics

# Write the netlist of a placed, not yet routed database and its parasitics as the placement estimates them, so
# that sta can time a level that has no extraction yet. The figures rest on the platform's layer RC and on
# straight-line wires, not on routes.
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/liberty.tcl

proc fail_to_run {message} {
  puts "FAIL cannot run: $message"
  exit 2
}

# Settings
foreach name {ESTIMATE_DB ESTIMATE_NETLIST ESTIMATE_SPEF ESTIMATE_CLOCK_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    fail_to_run "$name is not set"
  }
}
if {![file readable $::env(ESTIMATE_DB)]} {
  fail_to_run "no database at $::env(ESTIMATE_DB)"
}
set block_libs {}
if {[info exists ::env(ESTIMATE_BLOCK_LIBS)]} {
  set block_libs $::env(ESTIMATE_BLOCK_LIBS)
}

# Read the slow Liberty, the blocks' views and the database
suppress_message STA 1212
if {[catch {liberty_files slow} files]} {
  fail_to_run $files
}
foreach file [concat $files $block_libs] {
  if {![file readable $file]} {
    fail_to_run "no Liberty file $file"
  }
  read_liberty $file
}
puts "Reading $::env(ESTIMATE_DB)"
read_db $::env(ESTIMATE_DB)

# Rename each net that has an instance's name. SPEF names a net's inner nodes NET:INDEX, and sta takes such a node
# for a pin of the instance, so the net would be read without parasitics.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Renamed $renamed nets that had an instance's name"

# Estimate clock wires on the lowest clock layer, as the clock tree stage does
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $::env(ESTIMATE_CLOCK_LAYER)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# Leave the tap, fill and decap cells out of the netlist, since they have no Liberty
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(ESTIMATE_NETLIST)
puts "Wrote $::env(ESTIMATE_NETLIST) and $::env(ESTIMATE_SPEF)"
