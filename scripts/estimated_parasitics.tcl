# Netlist and estimated parasitics

# Write the netlist of a database that is not yet routed in detail and its estimated parasitics, so that sta can
# time a level that has no extraction yet. ESTIMATE_SOURCE chooses the estimate: placement (the default) takes
# straight-line wires, global_routing takes the global routes that the database holds. Both rest on the
# platform's layer RC, not on extraction.
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/liberty.tcl

proc fail_to_run {message} {
  puts "FAIL cannot run: $message"
  exit 2
}

# Settings
set source placement
if {[info exists ::env(ESTIMATE_SOURCE)] && $::env(ESTIMATE_SOURCE) ne {}} {
  set source $::env(ESTIMATE_SOURCE)
}
if {$source ni {placement global_routing}} {
  fail_to_run "ESTIMATE_SOURCE is $source, not placement or global_routing"
}
set required {ESTIMATE_DB ESTIMATE_NETLIST ESTIMATE_SPEF}
if {$source eq "placement"} {
  lappend required ESTIMATE_CLOCK_LAYER
}
foreach name $required {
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

# Estimate from placement with clock wires on the lowest clock layer, as the clock tree stage does, or from the
# global routes
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$source eq "placement"} {
  set_wire_rc -clock -layer $::env(ESTIMATE_CLOCK_LAYER)
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
} else {
  # Require a global route on every net with two or more pins, because a net without one would be written
  # without parasitics and timed as ideal
  set routed 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]]
      + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      incr routed
    } else {
      lappend unrouted [$net getName]
    }
  }
  if {$routed == 0 || $unrouted ne {}} {
    fail_to_run "[llength $unrouted] of [expr {$routed + [llength $unrouted]}] nets with two or more pins have no\
      global route[expr {$unrouted eq {} ? {} : " ([join [lrange $unrouted 0 4] {, }])"}]"
  }
  puts "Global routes on all $routed nets with two or more pins"
  if {[catch {estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)} message]} {
    fail_to_run $message
  }
}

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
