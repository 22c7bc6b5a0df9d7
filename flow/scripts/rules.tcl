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
