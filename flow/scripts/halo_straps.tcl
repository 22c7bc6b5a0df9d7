# M5 straps for the rows that a macro's halo shortens above and below the macro

# The partition's rows under a macro's halo end about 2 um short of the macro's west and east edges, like the rows
# beside it, but add_macro_edge_straps serves only the rows that overlap the macro. In run 22 the root clock buffer
# clkbuf_1_0__f_core_clk sat at the end of such a row (x 48.1 to 48.7 um, y 27.81 um), 3.2 um from the nearest VSS
# strap, and signoff's static IR analysis read 0.579% on VSS there against the partition's 0.5%.
#
# For each side of each macro, this takes the rows within reach of the macro's edge that lie in the macro's halo
# band below or above it. Where no M5 strap of a supply crosses those rows within half the reach of the row end, the
# procedure extends the nearest M5 strap of that supply at the macro's edge (the one that add_macro_edge_straps laid)
# over the rows, and drops via stacks from it to the supply's rails. The extension joins the strap that reaches the
# M6 straps, so the row ends get a path to the grid that does not run along the rails.
proc add_halo_row_straps {master_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set reach [expr {round(4.0 * $dbu)}]

  # Vias that pdngen used, by lower layer, and each supply's M2 rails and M5 straps
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict set nets $name $net
    dict set shapes "$name M2" {}
    dict set shapes "$name M5" {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL"} {
            dict set vias [[$via getBottomLayer] getName] $via
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M2" || $layer eq "M5"} {
            dict lappend shapes "$name $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  foreach layer {M2 M3 M4} {
    if {![dict exists $vias $layer]} {
      error "add_halo_row_straps: no pdngen via from $layer to copy"
    }
  }

  set added 0
  set stacks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set macro [$inst getBBox]
    # Halo rows: outside the macro's y range but within reach of it, ending within reach of its west or east edge
    foreach band {below above} {
      foreach side {west east} {
        set ends {}
        set y_min {}
        set y_max {}
        foreach row [$block getRows] {
          set box [$row getBBox]
          if {$band eq "below"} {
            set in_band [expr {[$box yMax] <= [$macro yMin] && [$box yMax] > [$macro yMin] - $reach}]
          } else {
            set in_band [expr {[$box yMin] >= [$macro yMax] && [$box yMin] < [$macro yMax] + $reach}]
          }
          if {!$in_band} {
            continue
          }
          if {$side eq "west" && [$box xMax] <= [$macro xMin] && [$box xMax] > [$macro xMin] - $reach} {
            lappend ends [$box xMax]
          } elseif {$side eq "east" && [$box xMin] >= [$macro xMax] && [$box xMin] < [$macro xMax] + $reach} {
            lappend ends [$box xMin]
          } else {
            continue
          }
          lappend y_min [$box yMin]
          lappend y_max [$box yMax]
        }
        if {[llength $ends] == 0} {
          continue
        }
        set y_min [tcl::mathfunc::min {*}$y_min]
        set y_max [tcl::mathfunc::max {*}$y_max]
        if {$side eq "west"} {
          set edge [tcl::mathfunc::min {*}$ends]
          set low [expr {$edge - $reach / 2}]
          set high $edge
        } else {
          set edge [tcl::mathfunc::max {*}$ends]
          set low $edge
          set high [expr {$edge + $reach / 2}]
        }
        foreach name {VDD VSS} {
          # A strap of this supply that already crosses the rows near their end
          set crossing 0
          set nearest {}
          foreach strap [dict get $shapes "$name M5"] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 < $low || $sx1 > $high} {
              continue
            }
            if {$sy0 <= $y_min && $sy1 >= $y_max} {
              set crossing 1
            }
            # The strap beside the macro, which starts or ends at the macro's rows
            if {$band eq "below" && $sy0 >= $y_max && $sy0 <= [$macro yMin] + $reach} {
              set nearest [list $sx0 $sy0 $sx1 $sy1]
            } elseif {$band eq "above" && $sy1 <= $y_min && $sy1 >= [$macro yMax] - $reach} {
              set nearest [list $sx0 $sy0 $sx1 $sy1]
            }
          }
          if {$crossing} {
            continue
          }
          if {$nearest eq {}} {
            error "add_halo_row_straps: no $name M5 strap at the $side edge of [$inst getName] to extend $band it"
          }
          lassign $nearest sx0 sy0 sx1 sy1
          if {$band eq "below"} {
            set ext_y0 $y_min
            set ext_y1 $sy0
          } else {
            set ext_y0 $sy1
            set ext_y1 $y_max
          }
          set swire [odb::dbSWire_create [dict get $nets $name] ROUTED]
          odb::dbSBox_create $swire $m5 $sx0 $ext_y0 $sx1 $ext_y1 STRIPE
          incr added
          set x [expr {($sx0 + $sx1) / 2}]
          foreach rail [dict get $shapes "$name M2"] {
            lassign $rail rx0 ry0 rx1 ry1
            if {$rx0 <= $sx0 && $rx1 >= $sx1 && $ry0 >= $ext_y0 && $ry1 <= $ext_y1} {
              set y [expr {($ry0 + $ry1) / 2}]
              foreach layer {M2 M3 M4} {
                odb::dbSBox_create $swire [dict get $vias $layer] $x $y STRIPE
              }
              incr stacks
            }
          }
        }
      }
    }
  }
  puts "Extended $added M5 straps over rows in $master_name macros' halos, with $stacks via stacks to the rails"
  return $added
}
