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

# Add an M5 strap pair where rows end at a macro's halo and no strap of the core grid stands within 2 um, with via
# stacks down to the rails and vias up to the M6 straps, copied from pdngen's own. Rails that end there are otherwise
# fed from one side only: in run 07 a clock buffer at such a row end dropped 0.56% against the partition's 0.5%.
proc add_macro_edge_straps {master_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set width [expr {round(0.12 * $dbu)}]
  set gap [expr {round(0.072 * $dbu)}]
  set inset [expr {round(0.3 * $dbu)}]
  set reach [expr {round(4.0 * $dbu)}]

  # Vias that pdngen used, by lower layer, and each supply's rails, M5 and M6 straps
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict set nets $name $net
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL"} {
            dict set vias [[$via getBottomLayer] getName] $via
          }
        } else {
          dict lappend shapes "$name [[$box getTechLayer] getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach layer {M2 M3 M4 M5} {
    if {![dict exists $vias $layer]} {
      error "add_macro_edge_straps: no pdngen via from $layer to copy"
    }
  }

  # Row ends within reach of each macro's west and east edges
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set macro [$inst getBBox]
    set west {}
    set east {}
    set bottom {}
    set top {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
        continue
      }
      if {[$box xMax] <= [$macro xMin] && [$box xMax] > [$macro xMin] - $reach} {
        lappend west [$box xMax]
      } elseif {[$box xMin] >= [$macro xMax] && [$box xMin] < [$macro xMax] + $reach} {
        lappend east [$box xMin]
      } else {
        continue
      }
      lappend bottom [$box yMin]
      lappend top [$box yMax]
    }
    if {[llength $west] == 0 && [llength $east] == 0} {
      continue
    }
    set y_min [tcl::mathfunc::min {*}$bottom]
    set y_max [tcl::mathfunc::max {*}$top]
    set sides {}
    if {[llength $west]} {
      set edge [tcl::mathfunc::min {*}$west]
      set pair [free_pair $shapes $edge [expr {$edge - $inset - 2 * $width - $gap}] [expr {-($width + $gap)}] \
        [expr {$edge - $reach / 2}] $width $gap $y_min $y_max]
      if {$pair ne {}} {
        lappend sides [list [lindex $pair 0] VSS] [list [lindex $pair 1] VDD]
      }
    }
    if {[llength $east]} {
      set edge [tcl::mathfunc::max {*}$east]
      set pair [free_pair $shapes $edge [expr {$edge + $inset}] [expr {$width + $gap}] [expr {$edge + $reach / 2}] \
        $width $gap $y_min $y_max]
      if {$pair ne {}} {
        lappend sides [list [lindex $pair 0] VDD] [list [lindex $pair 1] VSS]
      }
    }
    foreach side $sides {
      lassign $side x_min name
      set x_max [expr {$x_min + $width}]
      set x [expr {($x_min + $x_max) / 2}]
      set swire [odb::dbSWire_create [dict get $nets $name] ROUTED]
      odb::dbSBox_create $swire $m5 $x_min $y_min $x_max $y_max STRIPE
      incr added
      # Stacks down to the rails of the same supply, and vias up to its M6 straps
      foreach rail [dict get $shapes "$name M2"] {
        lassign $rail rx0 ry0 rx1 ry1
        if {$rx0 <= $x_min && $rx1 >= $x_max && $ry0 >= $y_min && $ry1 <= $y_max} {
          set y [expr {($ry0 + $ry1) / 2}]
          foreach layer {M2 M3 M4} {
            odb::dbSBox_create $swire [dict get $vias $layer] $x $y STRIPE
          }
        }
      }
      foreach strap [dict get $shapes "$name M6"] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 <= $x_min && $sx1 >= $x_max && $sy0 >= $y_min && $sy1 <= $y_max} {
          odb::dbSBox_create $swire [dict get $vias M5] $x [expr {($sy0 + $sy1) / 2}] STRIPE
        }
      }
    }
  }
  puts "Added $added M5 straps where rows end at $master_name macros"
}

# The x of the first two M5 straps, stepping from x by step, that keep their spacing to every M5 strap; none when a
# strap of each supply already stands between the row end (edge) and limit, or no place is free before limit
proc free_pair {shapes edge x step limit width gap y_min y_max} {
  set straps [concat [dict get $shapes "VDD M5"] [dict get $shapes "VSS M5"]]
  set low [expr {min($edge, $limit)}]
  set high [expr {max($edge, $limit)}]
  set near {}
  foreach name {VDD VSS} {
    foreach strap [dict get $shapes "$name M5"] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 >= $low && $sx1 <= $high && $sy0 < $y_max && $sy1 > $y_min} {
        dict set near $name 1
      }
    }
  }
  if {[dict size $near] == 2} {
    return {}
  }
  while {($step < 0 && $x >= $limit) || ($step > 0 && $x <= $limit)} {
    set first $x
    set second [expr {$x + abs($step)}]
    set clear 1
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy0 >= $y_max || $sy1 <= $y_min} {
        continue
      }
      if {$sx1 + $gap > $first && $sx0 - $gap < $second + $width} {
        set clear 0
      }
    }
    if {$clear} {
      return [list $first $second]
    }
    set x [expr {$x + $step}]
  }
  return {}
}

# Repair hold to a margin in ps. Where HOLD_MAX_BUFFER_PERCENT is set, the repair may add buffers up to that share of
# the instances, in place of OpenROAD's 20%.
proc repair_hold {margin} {
  set options [list -hold -hold_margin $margin -verbose]
  if {[info exists ::env(HOLD_MAX_BUFFER_PERCENT)]} {
    lappend options -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
  }
  repair_timing {*}$options
}
