# Technology rules

# Pad every cell with five or more signal pins by one site on each side
proc pad_wide_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= 5} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  puts "Padded [llength $masters] masters with five or more signal pins by one site on each side"
}

# Keep clock wiring above the leaf drivers on the level's clock layers, estimated on the lower one
# Global-route capacity: ROUTING_LAYER_ADJUSTMENT on every signal layer, then the per-layer values of
# ROUTING_LAYER_ADJUSTMENTS (pairs of a layer and its adjustment), where the level sets them
proc set_layer_adjustments {} {
  set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_LAYER_ADJUSTMENT)
  if {[info exists ::env(ROUTING_LAYER_ADJUSTMENTS)]} {
    foreach {layer value} $::env(ROUTING_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $value
    }
    puts "Global-route adjustments: $::env(ROUTING_LAYER_ADJUSTMENT) on $signal_layers, then $::env(ROUTING_LAYER_ADJUSTMENTS)"
  }
}

proc set_clock_layers {} {
  set layers $::env(CLOCK_LAYERS)
  set_wire_rc -clock -layer [lindex $layers 0]
  set_routing_layers -clock [lindex $layers 0]-[lindex $layers end]
  puts "Clock wiring routed on [join $layers {, }] and estimated on [lindex $layers 0]"
}

# M7 tracks, every fourth one kept free for chip-level nets
proc m7_tracks {} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  return [$grid getGridX]
}

proc m7_kept_free {index} {
  return [expr {$index % 4 == 0}]
}

# The x in microns of the M7 signal track nearest to x
proc m7_signal_track_x {x} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best {}
  set index 0
  foreach track [m7_tracks] {
    if {![m7_kept_free $index] && ($best eq {} || abs($track - $x * $dbu) < abs($best - $x * $dbu))} {
      set best $track
    }
    incr index
  }
  return [expr {double($best) / $dbu}]
}

# Block every kept-free M7 track over the whole outline
proc keep_m7_tracks_free {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set count 0
  set index 0
  foreach track [m7_tracks] {
    if {[m7_kept_free $index]} {
      odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] \
        [expr {$track + $half_width}] [$die yMax]
      incr count
    }
    incr index
  }
  puts "Blocked $count kept-free M7 tracks"
}

# Take the kept-free tracks' M7 obstructions off the block and return their boxes. pdngen drops, without a
# message, a strap that stands at the least spacing (0.032 um) from an obstruction, which is where the strap
# pair between two kept-free tracks has to stand.
proc lift_m7_obstructions {} {
  set boxes {}
  foreach obs [[ord::get_db_block] getObstructions] {
    set box [$obs getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obs
    }
  }
  puts "Lifted [llength $boxes] M7 obstructions"
  return $boxes
}

proc restore_m7_obstructions {boxes} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  foreach box $boxes {
    odb::dbObstruction_create $block $layer {*}$box
  }
  puts "Restored [llength $boxes] M7 obstructions"
}

# Stop unless VDD and VSS have the same number of M7 straps, one for each 2.56 um of the core's width less one
# at most, each centred on a signal track and none on a kept-free track
proc check_m7_straps {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set expected [expr {int(double([$core dx]) / $dbu / 2.56)}]
  set tracks [m7_tracks]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set counts {}
  foreach name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDY] <= [$box getDX]} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($centre - $first) % $pitch != 0} {
          error "check_m7_straps: $name strap at x [ord::dbu_to_microns [$box xMin]] um is off the M7 tracks"
        }
        if {[m7_kept_free [expr {($centre - $first) / $pitch}]]} {
          error "check_m7_straps: $name strap at x [ord::dbu_to_microns [$box xMin]] um lies on a kept-free track"
        }
        incr count
      }
    }
    puts "M7 straps: $count on $name"
    dict set counts $name $count
  }
  if {[dict get $counts VDD] != [dict get $counts VSS] || [dict get $counts VDD] < $expected - 1} {
    error "check_m7_straps: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS straps on M7, $expected expected"
  }
}
