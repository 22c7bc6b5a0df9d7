# Technology rule violations

# Stop with status 2 when the report cannot run; a broken rule gives status 1
proc fail {message} {
  puts "tech_rules_report: cannot run: $message"
  exit 2
}

# Read the placed or routed database named by TECH_RULES_DB
if {![info exists ::env(TECH_RULES_DB)]} {
  fail "TECH_RULES_DB is not set"
}
if {![file readable $::env(TECH_RULES_DB)]} {
  fail "no database at $::env(TECH_RULES_DB)"
}
if {[catch {read_db $::env(TECH_RULES_DB)} message]} {
  fail $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "the database holds no block"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "Technology rules for [$block getName] in $::env(TECH_RULES_DB)"

# Placed standard cells, with fill and decap left out
proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match {FILLER*} [$master getName]]
    || [string match {DECAP*} [$master getName]]}]
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Rule 1: one site of spacing on each side of every cell with five or more signal pins
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "the block has no rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set by_row [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [is_fill $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {[signal_pins $master] >= 5}] [$inst getName]]
}
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed"
}
set padding_violations 0
dict for {y cells} $by_row {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {$previous ne {}} {
      lassign $previous left_x_min left_x_max left_padded left_name
      lassign $cell x_min x_max padded name
      if {($left_padded || $padded) && $x_min - $left_x_max < $site_width} {
        incr padding_violations
        if {$padding_violations <= 10} {
          puts "  padding: $left_name and $name are [expr {($x_min - $left_x_max) / double($site_width)}] sites apart"
        }
      }
    }
    set previous $cell
  }
}

# Trace the clock nets from CLOCK_PORTS through buffers, inverters and clock gates; CLOCK_LAYERS overrides the level's
if {[info exists ::env(CLOCK_PORTS)]} {
  set clock_ports $::env(CLOCK_PORTS)
} else {
  set clock_ports {core_clk hclk}
}
if {[info exists ::env(CLOCK_LAYERS)]} {
  set clock_layers $::env(CLOCK_LAYERS)
} elseif {[$block getName] eq "xpt_partition"} {
  set clock_layers {M5 M6}
} else {
  set clock_layers {M6 M7}
}
set pending {}
foreach port_name $clock_ports {
  set port [$block findBTerm $port_name]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    lappend pending [$port getNet]
  }
}
if {[llength $pending] == 0} {
  fail "none of the clock ports $clock_ports is connected"
}
set trunk_nets {}
set leaf_nets 0
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      set drives_sink 1
    }
  }
  if {$drives_sink} {
    incr leaf_nets
  } else {
    lappend trunk_nets $net
  }
}

# Rule 2: clock wiring above the leaf drivers only on the clock layers. A wire of at most PIN_ACCESS_UM (0.2 um by
# default) on another layer is the drop from the clock layers to a cell's pin, and is counted apart. In a straight
# via stack each lower layer joins two vias whose tracks differ by less than one pitch (M2 0.036, M3 0.036 to the
# M4 pitch of 0.048, M4 0.024 to the nearest M5 track), plus the vias' enclosures of about 0.046 um, so no piece of
# a drop is longer than about 0.1 um; the bound leaves one more track for an access point beside the pin's centre.
if {[info exists ::env(PIN_ACCESS_UM)]} {
  set pin_access_length [expr {round($::env(PIN_ACCESS_UM) * $dbu)}]
} else {
  set pin_access_length [expr {round(0.2 * $dbu)}]
}
set clock_violations 0
set pin_access_wires 0
set routed_trunks 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_trunks
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in $clock_layers} {
        continue
      }
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$length <= $pin_access_length} {
        incr pin_access_wires
        continue
      }
      incr clock_violations
      if {$clock_violations <= 10} {
        puts [format "  clock layers: %s has %.2f um on %s" [$net getName] [expr {double($length) / $dbu}] $layer]
      }
    }
  }
}

# Rule 3: nothing on the kept-free M7 tracks, every fourth one
set m7_violations 0
set m7 [$tech findLayer M7]
set grid [expr {$m7 eq "NULL" ? "NULL" : [$block findTrackGrid $m7]}]
set kept_free {}
if {$grid ne "NULL"} {
  set index 0
  foreach x [$grid getGridX] {
    if {$index % 4 == 0} {
      lappend kept_free $x
    }
    incr index
  }
}
set half_width [expr {$m7 eq "NULL" ? 0 : [$m7 getWidth] / 2}]

proc on_kept_free {x_min x_max} {
  upvar kept_free kept_free half_width half_width
  foreach x $kept_free {
    if {$x + $half_width > $x_min && $x - $half_width < $x_max} {
      return 1
    }
  }
  return 0
}

foreach net [$block getNets] {
  if {[llength $kept_free] == 0} {
    break
  }
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {$supply} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m7 && [on_kept_free [$box xMin] [$box xMax]]} {
          incr m7_violations
          puts "  M7: supply [$net getName] covers a kept-free track at x [expr {[$box xMin] / double($dbu)}]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      # Take a via whose top or bottom metal is M7 as an M7 box of its own outline
      set on_m7 0
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$shape getTechLayer] eq $m7}]
      }
      foreach box [list $shape] {
        if {$on_m7 && [on_kept_free [$box xMin] [$box xMax]]} {
          incr m7_violations
          if {$m7_violations <= 10} {
            puts "  M7: [$net getName] runs on a kept-free track at x [expr {[$box xMin] / double($dbu)}]"
          }
        }
      }
    }
  }
}

# Report
puts [format "%-44s %8s" "Rule" "Count"]
puts [format "%-44s %8d" "cell padding, five or more signal pins" $padding_violations]
puts [format "%-44s %8d" "clock wiring off [join $clock_layers /] above leaf drivers" $clock_violations]
puts [format "%-44s %8d" "wires on kept-free M7 tracks" $m7_violations]
puts "Checked [dict size $by_row] rows, [llength $trunk_nets] clock trunk nets ($routed_trunks routed),\
  $leaf_nets leaf nets, [llength $kept_free] kept-free M7 tracks"
puts [format "Clock trunk wires of at most %.2f um off the clock layers, taken as pin access: %d" \
  [expr {double($pin_access_length) / $dbu}] $pin_access_wires]
if {$padding_violations + $clock_violations + $m7_violations > 0} {
  puts "TECH RULES FAIL"
  exit 1
}
puts "TECH RULES PASS"
exit 0
