# Liberty port timing against signoff's slack

# Stop with status 2 when an input cannot be read
proc fail_to_run {message} {
  puts "LIBERTY TIMING FAIL: cannot run: $message"
  exit 2
}

if {[llength $argv] != 3} {
  fail_to_run "usage: tclsh handoff_liberty_timing.tcl VIEW_STEM SIGNOFF_DIR TOLERANCE_PS"
}
lassign $argv stem signoff tolerance
set corners {slow SS typical TT fast FF}

proc slurp {path} {
  if {![file readable $path]} {
    fail_to_run "no file $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Interpolate a table linearly at one index value, and extrapolate from its end segments
proc lookup {indices values at} {
  if {[llength $indices] != [llength $values] || [llength $indices] < 2} {
    error "table of [llength $indices] indices and [llength $values] values"
  }
  set segment 0
  while {$segment < [llength $indices] - 2 && $at > [lindex $indices [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $indices $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Read a timing view: each pin's arcs by timing type, each as a list of tables {indices values}. Tcl takes a whole
# expression as greedy or not from its first quantifier, so the tokens below use no lazy quantifier.
proc read_view {path} {
  set text [slurp $path]
  regsub -all {/\*([^*]|\*+[^*/])*\*+/} $text {} text
  regsub -all {\\\n} $text {} text
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text]} {
    fail_to_run "$path is not in ps and fF"
  }
  set token {([A-Za-z_][A-Za-z0-9_.]*)\s*\(([^)]*)\)\s*\{|(\})|([A-Za-z_][A-Za-z0-9_.]*)\s*:\s*([^;\n]*);|([A-Za-z_][A-Za-z0-9_.]*)\s*\(([^)]*)\)\s*;}
  set arcs [dict create]
  set stack {}
  set pin ""
  foreach {-> group argument close attribute value complex arguments} [regexp -all -inline $token $text] {
    if {$group ne ""} {
      lappend stack $group
      switch -- $group {
        pin {
          set pin [string trim $argument " \""]
        }
        timing {
          set type ""
          set tables {}
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          set indices {}
          set values {}
        }
      }
    } elseif {$close ne ""} {
      if {![llength $stack]} {
        fail_to_run "$path has more closing braces than groups"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      switch -- $group {
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          if {![llength $values]} {
            fail_to_run "$path: a $group table of $pin has no values that can be read"
          }
          lappend tables [list $indices $values]
        }
        timing {
          if {$type eq ""} {
            fail_to_run "$path: a timing group of $pin has no timing type"
          }
          if {![llength $tables]} {
            fail_to_run "$path: the $type group of $pin has no delay or constraint table"
          }
          dict lappend arcs $pin $type $tables
        }
        pin {
          set pin ""
        }
      }
    } elseif {$attribute eq "timing_type"} {
      set type [string trim $value " \""]
    } elseif {$complex eq "index_1"} {
      set indices [split [string map {" " "" "\"" ""} $arguments] ,]
    } elseif {$complex eq "values"} {
      set values [split [string map {" " "" "\"" ""} $arguments] ,]
    }
  }
  if {[llength $stack]} {
    fail_to_run "$path ends inside the group [lindex $stack end]"
  }
  return $arcs
}

# The largest value of a pin's arc of one type, at a load where the table has one
proc arc {arcs pin type {load ""}} {
  set worst ""
  foreach {kind tables} [dict get $arcs $pin] {
    if {$kind ne $type} {
      continue
    }
    foreach table $tables {
      lassign $table indices values
      if {[llength $values] == 1} {
        set value [lindex $values 0]
      } elseif {$load ne "" && [llength $indices] == [llength $values]} {
        set value [lookup $indices $values $load]
      } else {
        fail_to_run "the $type table of $pin is neither scalar nor indexed by load alone"
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# Read what signoff timed in func mode at one corner: constraints in ns, and each endpoint's worst slack
proc read_signoff {path} {
  set facts [dict create periods {} setup_uncertainty {} hold_uncertainty {} input_max {} input_min {} output_max {} \
    load {} output_setup {} input_setup {} input_hold {} late_derate 1.0]
  foreach line [split [slurp $path] "\n"] {
    set fields [split $line "\t"]
    lassign $fields kind command
    if {$kind eq "sdc"} {
      set port [regsub {^ports:} [lindex $fields end] {}]
      set clock [lindex [regexp -inline {clocks:(\S+)} $line] 1]
      switch -- $command {
        create_clock {
          dict set facts periods [lindex $fields 3] [lindex $fields 5]
        }
        set_clock_uncertainty {
          dict set facts [expr {[lindex $fields 2] eq "-setup" ? "setup_uncertainty" : "hold_uncertainty"}] \
            [lindex $fields 4] [lindex $fields 3]
        }
        set_input_delay - set_output_delay {
          set side [expr {"-max" in $fields ? "max" : "min"}]
          set key [expr {$command eq "set_input_delay" ? "input_$side" : "output_$side"}]
          if {$key ne "output_min"} {
            dict set facts $key $port [list [lindex $fields 2] $clock]
          }
        }
        set_load {
          dict set facts load $port [lindex $fields 3]
        }
        set_timing_derate {
          # The design-wide late derate, which a timer applies to the view's delay arcs as to any cell's
          if {[llength $fields] == 4 && [lindex $fields 2] eq "-late"} {
            dict set facts late_derate [lindex $fields 3]
          }
        }
      }
    } elseif {$kind eq "slack"} {
      lassign $fields -> side type -> value endpoint startpoint
      if {$type eq "output setup"} {
        dict set facts output_setup $endpoint $value
      } elseif {$type in {setup hold} && ![string match */* $startpoint]} {
        set key [expr {$type eq "setup" ? "input_setup" : "input_hold"}]
        if {![dict exists $facts $key $startpoint] || $value < [dict get $facts $key $startpoint]} {
          dict set facts $key $startpoint $value
        }
      }
    }
  }
  if {![dict size [dict get $facts periods]] || ![dict size [dict get $facts output_setup]]} {
    fail_to_run "$path has no clock or no output slack"
  }
  return $facts
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Compare each corner's view with signoff's slack at that corner. Every arc differs from the figure that signoff
# implies by the clock arrival at the port registers, which the view counts from its clock pin and signoff from the
# mean arrival; that offset is one figure for every port of a kind and clock, so each port must be within the
# tolerance of the median of its kind and clock. A level with two clocks (the top's core_clk and hclk) has one offset
# for each, since each clock has its own insertion.
set failed 0
foreach {corner signoff_corner} $corners {
  set view ${stem}_$corner.lib
  set arcs [read_view $view]
  set facts [read_signoff $signoff/timing/func/$signoff_corner/sta.tsv]
  set offsets [dict create]
  set missing {}

  # Clock-to-output at each output's load, with the late derate, against the arrival that its output slack implies.
  # write_timing_model ignores set_timing_derate, so the view's arcs are underated, and a timer that reads the view
  # derates its delay arcs (not its setup and hold arcs) as signoff derated the paths inside the level.
  set late [dict get $facts late_derate]
  dict for {port value} [dict get $facts output_setup] {
    if {![dict exists $arcs $port]} {
      lappend missing $port
      continue
    }
    lassign [dict get $facts output_max $port] budget clock
    set period [dict get $facts periods $clock]
    set uncertainty [dict get $facts setup_uncertainty $clock]
    set implied [expr {1000.0 * ($period - $uncertainty - $budget - $value)}]
    set delay [arc $arcs $port rising_edge [dict get $facts load $port]]
    if {$delay eq ""} {
      lappend missing $port
      continue
    }
    set delay [expr {$late * $delay}]
    dict lappend offsets [list output $clock] [list [expr {$delay - $implied}] $port]
  }

  # Setup and hold at each input against the required times that its slack implies
  foreach {kind key type} {setup input_setup setup_rising hold input_hold hold_rising} {
    dict for {port value} [dict get $facts $key] {
      if {![dict exists $facts input_max $port]} {
        continue
      }
      set constraint [expr {[dict exists $arcs $port] ? [arc $arcs $port $type] : ""}]
      if {$constraint eq ""} {
        lappend missing $port
        continue
      }
      if {$kind eq "setup"} {
        lassign [dict get $facts input_max $port] budget clock
        set implied [expr {1000.0 * ([dict get $facts periods $clock] - [dict get $facts setup_uncertainty $clock] \
          - $budget - $value)}]
      } else {
        lassign [dict get $facts input_min $port] budget clock
        set implied [expr {1000.0 * ($budget - [dict get $facts hold_uncertainty $clock] - $value)}]
      }
      dict lappend offsets [list $kind $clock] [list [expr {$constraint - $implied}] $port]
    }
  }
  set timed [dict keys [dict get $facts input_setup]]
  set untimed [lsort [lmap pin [dict keys $arcs] {expr {[arc $arcs $pin setup_rising] ne "" && $pin ni $timed ? $pin : [continue]}}]]
  if {[llength $untimed]} {
    puts "Note $corner: [llength $untimed] inputs with a setup arc start no endpoint's worst path in signoff's report,\
      so they are not compared ([join [lrange $untimed 0 4] {, }])"
  }
  if {[llength $missing]} {
    puts "FAIL $corner: [llength [lsort -unique $missing]] ports that signoff timed have no arc in $view\
      ([join [lrange [lsort -unique $missing] 0 4] {, }])"
    incr failed
  }

  # Judge each kind and clock against its median
  foreach kind {output setup hold} {
    if {![llength [dict keys $offsets [list $kind *]]]} {
      puts "FAIL $corner: no $kind arc could be compared"
      incr failed
    }
  }
  foreach group [lsort [dict keys $offsets]] {
    lassign $group kind clock
    set entries [dict get $offsets $group]
    set center [median [lmap entry $entries {lindex $entry 0}]]
    set outside {}
    set spread 0.0
    foreach entry $entries {
      lassign $entry offset port
      set deviation [expr {$offset - $center}]
      set spread [expr {max($spread, abs($deviation))}]
      if {abs($deviation) > $tolerance} {
        lappend outside [list $deviation $port]
      }
    }
    set summary [format "%s %s %s: %d ports, offset %.1f ps, largest deviation %.1f ps" $corner $kind $clock \
      [llength $entries] $center $spread]
    if {[llength $outside]} {
      puts "FAIL $summary, [llength $outside] over $tolerance ps"
      foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $outside {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0 4] {
        puts [format "  %s %+.1f ps" [lindex $entry 2] [lindex $entry 1]]
      }
      incr failed
    } else {
      puts "PASS $summary"
    }
    dict set centers $corner $group $center
  }

  # Hold the clock-to-output offset inside the view's own clock insertion, widened by the 5% derates
  set clock_pins [dict keys [dict filter $arcs script {pin entries} {expr {"max_clock_tree_path" in $entries}}]]
  if {[llength $clock_pins] == 0} {
    puts "FAIL $corner: $view has no clock insertion (max_clock_tree_path)"
    incr failed
    continue
  }
  foreach clock_pin $clock_pins {
    set low [expr {0.95 * [arc $arcs $clock_pin min_clock_tree_path]}]
    set high [expr {1.05 * [arc $arcs $clock_pin max_clock_tree_path]}]
    if {![dict exists $centers $corner [list output $clock_pin]]} {
      puts "FAIL $corner: no output on $clock_pin to compare with its insertion"
      incr failed
      continue
    }
    set center [dict get $centers $corner [list output $clock_pin]]
    set range [format "%.1f to %.1f ps" $low $high]
    if {$center < $low || $center > $high} {
      puts [format "FAIL %s: the clock-to-output offset %.1f ps is outside the insertion of %s, %s" $corner $center $clock_pin $range]
      incr failed
    } else {
      puts [format "PASS %s: the clock-to-output offset %.1f ps is inside the insertion of %s, %s" $corner $center $clock_pin $range]
    }
  }
}

if {$failed} {
  puts "LIBERTY TIMING FAIL: $failed items"
  exit 1
}
puts "LIBERTY TIMING PASS: [file tail $stem] at [join [dict keys $corners] {, }], within $tolerance ps"
