# Floorplan and scan check

# Stop with status 2 when an input is missing
proc fail_to_run {message} {
  puts "check_floorplan: cannot run: $message"
  exit 2
}

# Print an item and count a miss, which gives status 1 at the end
set misses 0
proc item {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

# Read CHECK_DIR/2_floorplan.odb for the start utilization, CHECK_DIR/6_place.odb (or CHECK_DB) for the rest,
# and the settings of CHECK_LEVEL from its config.mk
foreach name {CHECK_LEVEL CHECK_DIR} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set config_file [file join [file dirname [info script]] .. flow $level config.mk]
set floorplan_db [file join $::env(CHECK_DIR) 2_floorplan.odb]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $::env(CHECK_DIR) 6_place.odb]}]
foreach path [list $config_file $floorplan_db $placed_db] {
  if {![file readable $path]} {
    fail_to_run "no file $path"
  }
}

# Settings from the level's config.mk
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+([A-Z_0-9]+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $handle
proc setting {key} {
  if {![dict exists $::settings $key]} {
    fail_to_run "$key is not in the level's config.mk"
  }
  return [dict get $::settings $key]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Start utilization, from the floorplan before scan, repair and padding
set floorplan [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan $floorplan_db} message]} {
  fail_to_run $message
}
set block [[$floorplan getChip] getBlock]
set dbu [[$floorplan getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {$level eq "xpt_partition"} {
  set target [setting CORE_UTILIZATION]
  set utilization [expr {100.0 * $used / $core_area}]
  item utilization [expr {abs($utilization - $target) <= 1.0}] \
    [format "%.1f%% of the core at the start, target %s%%" $utilization $target]
}

# Placed database
if {[catch {read_db $placed_db} message]} {
  fail_to_run $message
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts "Checking [$block getName] in $placed_db"

# Every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
item placement [expr {$unplaced == 0}] "$unplaced instances not placed"

# Macros: orientation, position against their edge, and keep-out halos free of standard cells
set sram_master [setting SRAM_MASTER]
set srams [instances_of $sram_master]
set halo [expr {round(2.0 * [$tech getDbUnitsPerMicron])}]
set macros [concat $srams [instances_of xpt_partition]]
set in_halo 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
      && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr in_halo
    }
  }
}
item keep-outs [expr {$in_halo == 0}] "$in_halo standard cells within 2 um of a macro"

if {$level eq "xpt_partition"} {
  # Strip outline
  set width [microns [$core dx]]
  item outline [expr {abs($width - [setting PARTITION_WIDTH]) < 0.1}] \
    [format "core %.3f x %.3f um, width target %s um" $width [microns [$core dy]] [setting PARTITION_WIDTH]]

  # FIFO macros in a row against the north edge, pins facing west
  item macro-count [expr {[llength $srams] == 4}] "[llength $srams] $sram_master"
  foreach inst $srams {
    set box [$inst getBBox]
    item "macro [$inst getName]" [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]
      && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      [format "%s at x %.3f, top %.3f um against the core's %.3f um" [$inst getOrient] [microns [$box xMin]] \
        [microns [$box yMax]] [microns [$core yMax]]]
  }
} else {
  # Outline: taller than wide, aspect 1.2 to 1.4
  set aspect [expr {$die_height / $die_width}]
  item outline [expr {$aspect >= 1.2 && $aspect <= 1.4}] \
    [format "%.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]

  # Partitions stacked south to north in name order, channels of at most 10 um
  set partitions [instances_of xpt_partition]
  item partition-count [expr {[llength $partitions] == 4}] "[llength $partitions] xpt_partition"
  set previous_top {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set channel [expr {$previous_top eq {} ? 0 : [microns [expr {[$box yMin] - $previous_top}]]}]
    item "partition [$inst getName]" [expr {[$inst getOrient] eq "R0" && $channel >= 0 && $channel <= 10
      && abs([microns [$box xMin]] - [setting WEST_COLUMN_WIDTH]) < 1.0}] \
      [format "%s at (%.3f, %.3f) um, channel below %.3f um" [$inst getOrient] [microns [$box xMin]] \
        [microns [$box yMin]] $channel]
    set previous_top [$box yMax]
    set east_strip [expr {$die_width - [microns [$box xMax]]}]
  }
  item east-strip [expr {$east_strip > 1.0 && $east_strip <= [setting EAST_STRIP_WIDTH] + 1.0}] \
    [format "%.3f um between the partitions and the east edge" $east_strip]

  # Audio buffer macros face to face in the north of the west column, the left one mirrored
  item macro-count [expr {[llength $srams] == 2}] "[llength $srams] $sram_master"
  if {[llength $srams] == 2} {
    set left [lindex $srams 0]
    set right [lindex $srams 1]
    set gap [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    item "macro [$left getName]" [expr {[$left getOrient] eq "MY" && [[$left getBBox] yMax] == [$core yMax]}] \
      "[$left getOrient], pins facing east"
    item "macro [$right getName]" [expr {[$right getOrient] eq "R0" && [[$right getBBox] yMax] == [$core yMax]
      && [microns [[$right getBBox] xMax]] <= [setting WEST_COLUMN_WIDTH]}] "[$right getOrient], pins facing west"
    item logic-column [expr {abs($gap - [setting SRAM_LOGIC_COLUMN]) < 1.0}] [format "%.3f um between the SRAMs" $gap]
  }
}

# Pins by edge and layer
proc pin_place {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq {}} {
    return {none none}
  }
  set box [lindex [$pin getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set edge inside
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  }
  return [list $edge [[$box getTechLayer] getName]]
}

if {$level eq "xpt_partition"} {
  set pin_rules {
    core_clk {west M6}
    out_* {east {M4 M6}}
    * {west {M4 M6}}
  }
} else {
  set pin_rules {
    core_clk {south M7}
    hclk {south M7}
    sdi_in_* {west {M4 M6}}
    sdi_out_* {east {M4 M6}}
    * {south M5}
  }
}
set pin_misses 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  lassign [pin_place $bterm] edge layer
  foreach {pattern rule} $pin_rules {
    if {[string match $pattern [$bterm getName]]} {
      lassign $rule want_edge want_layers
      if {$edge ne $want_edge || $layer ni $want_layers} {
        incr pin_misses
        if {$pin_misses <= 10} {
          puts "  [$bterm getName] is on the $edge edge on $layer, expected $want_edge on $want_layers"
        }
      }
      break
    }
  }
}
item pin-sides [expr {$pin_misses == 0}] "$pin_misses of $signal_pins signal pins off their edge or layer"

# Clock pins off the kept-free M7 tracks at the top
if {$level ne "xpt_partition"} {
  set tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
  foreach name {core_clk hclk} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set index [lsearch -exact -integer $tracks $center]
    item "$name track" [expr {$index >= 0 && $index % 4 != 0}] "M7 track $index"
  }
}

# Routing layers: supply pins and the highest layer used by pins, wires and blockages
set max_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
set too_high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
        incr too_high
      }
    }
  }
}
item signal-layers [expr {$too_high == 0}] "$too_high signal pin shapes above [$max_layer getName]"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set want_supply [expr {$level eq "xpt_partition" ? "M6" : "M9"}]
item supply-pins [expr {$supply_layers eq $want_supply}] "supply pins on [join $supply_layers {, }], expected $want_supply"
if {$level ne "xpt_partition"} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      incr blocked
    }
  }
  set tracks [llength [[$block findTrackGrid [$tech findLayer M7]] getGridX]]
  item kept-free-m7 [expr {$blocked == ($tracks + 3) / 4}] "$blocked of $tracks M7 tracks blocked"
}

# Scan: the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return none
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set iterm [$driver findITerm A]
    } else {
      return none
    }
  }
  return none
}

# Flops whose data comes from a flop of another clock, within a few levels of logic
proc takes_other_clock {flop clock} {
  set pending [list [$flop findITerm D]]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 2000} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver_term [$net getITerms] {
      if {![$driver_term isOutputSignal]} {
        continue
      }
      set driver [$driver_term getInst]
      set master [$driver getMaster]
      if {[$master isSequential] && [$driver findITerm CLK] ne "NULL"} {
        if {[clock_root [$driver findITerm CLK]] ne $clock} {
          return 1
        }
      } elseif {[$master isCore]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend pending $input
          }
        }
      }
    }
  }
  return 0
}

# The next chain element on a net, through buffers and inverters: {flop INST}, {partition INST INDEX} or {port NAME}
proc next_in_chain {net} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$master_name eq "xpt_partition" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        return [list partition $inst $index]
      }
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# Follow a chain from its scan_in port, through flops and partitions, to a scan_out port
proc trace_chain {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set partitions {}
  for {set step 0} {$step < 100000} {incr step} {
    set next [next_in_chain $net]
    switch [lindex $next 0] {
      flop {
        set inst [lindex $next 1]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
      partition {
        lassign $next kind inst index
        lappend partitions "[$inst getName]/$index"
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
      port {
        return [list $flops $partitions [lindex $next 1]]
      }
      default {
        return [list $flops $partitions none]
      }
    }
  }
  return [list $flops $partitions loop]
}

set chain_count [setting SCAN_CHAINS]
set in_chains [dict create]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match {SDFH*} $name]} {
    incr scan_flops
  } elseif {[string match {DFFHQN*} $name]} {
    incr plain_flops
  }
}
item scan-flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain DFFHQN left"

set partition_names [lmap inst [instances_of xpt_partition] {$inst getName}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] flops partitions end
  set clocks [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
  foreach flop $flops {
    dict incr in_chains [$flop getName]
  }
  set ok [expr {$end eq "scan_out\[$chain\]" && [llength $clocks] <= 1}]
  if {$level ne "xpt_partition"} {
    if {$chain < 8} {
      set expected [list "[lindex $partition_names [expr {$chain / 2}]]/[expr {$chain % 2}]"]
      set ok [expr {$ok && $partitions eq $expected && $clocks in {core_clk {}}}]
    } else {
      set ok [expr {$ok && [llength $partitions] == 0 && $clocks eq "hclk"}]
    }
  }
  set last_ok 1
  if {[llength $flops] > 0 && [takes_other_clock [lindex $flops end] [lindex $clocks 0]]} {
    set last_ok 0
  }
  item "scan chain $chain" [expr {$ok && $last_ok}] \
    "[llength $flops] flops on [join $clocks {, }], through [expr {$partitions eq {} ? {no partition} : $partitions}],\
    ends at $end[expr {$last_ok ? {} : {, on a flop that takes data from another clock}}]"
}
set twice 0
dict for {name count} $in_chains {
  if {$count > 1} {
    incr twice
  }
}
item scan-coverage [expr {[dict size $in_chains] == $scan_flops && $twice == 0}] \
  "[dict size $in_chains] of $scan_flops scan flops in the chains, $twice in more than one"

if {$misses > 0} {
  puts "CHECK FLOORPLAN FAIL: $misses items"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
