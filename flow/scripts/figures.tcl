# Stage figures

# Report setup at the slow corner, hold at the fast corner, area, threshold voltages and runtime
proc report_figures {stage started} {
  set report $::env(LEVEL_DIR)/$stage.figures.rpt
  set lines [list "Figures after $stage"]
  foreach {label corner side} {setup slow max hold fast min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    lappend lines [format "%-5s at %-4s  worst slack %8.1f ps  TNS %10.1f ps" $label $corner $worst $total]
  }

  # Count standard cells by threshold voltage, fill and taps left out
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor] && [dict exists $counts $flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  dict for {flavor count} $counts {
    lappend lines [format "Vt %-2s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  lappend lines {*}[clock_arrivals]
  lappend lines [format "runtime %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  tee -file $report -append {report_design_area}
}

# Clock arrival at each clock's registers at each corner, and the spread of its port registers around its mean. The
# scan enable, test mode and resets are left out of the ports, since they reach every register, and the partitions'
# clock pins are left out of the registers.
proc clock_arrivals {} {
  set port_registers [dict create]
  set budget_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match {*scan_en*} [get_name $port]] && ![string match {*test_mode*} [get_name $port]] \
      && ![string match {*rst*} [get_name $port]]} {
      lappend budget_inputs $port
    }
  }
  set port_pins [concat [get_fanout -from $budget_inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $port_pins {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set lines {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals {}
      set port_arrivals {}
      foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $clock_name] < 0
          || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
          continue
        }
        set arrival [get_property $pin $property]
        lappend arrivals $arrival
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
          lappend port_arrivals $arrival
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set line [format "%s at %-4s  %5d registers %.1f to %.1f ps, mean %.1f ps" $clock_name $corner \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
      if {[llength $port_arrivals] > 0} {
        append line [format ", %d port registers %+.1f to %+.1f ps" [llength $port_arrivals] \
          [expr {[tcl::mathfunc::min {*}$port_arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$port_arrivals] - $mean}]]
      }
      lappend lines $line
    }
  }
  return $lines
}

# Write the worst paths of each corner
proc report_paths {stage} {
  set report $::env(LEVEL_DIR)/$stage.timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 200 -slack_max 0 -format end >> $report
  report_checks -path_delay min -scenes fast -group_path_count 200 -slack_max 0 -format end >> $report
}

# Clock nets whose global route runs more than twice their pins' half perimeter plus 20 um, and the routing layers
# that their guides use. Run 06 showed clock leaves that went round an SRAM on M2 to M4 and missed the clock slew
# limit after detailed routing.
proc report_clock_detours {stage} {
  set block [ord::get_db_block]
  set detours {}
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_nets
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy]) / 1000.0}]
    }
    if {$length > 2 * $hpwl + 20} {
      lappend detours [list $length $hpwl [$net getName]]
    }
  }
  set lines [list [format "clock nets %d, of which %d routed over 2 x half perimeter + 20 um" $clock_nets \
    [llength $detours]]]
  foreach detour [lrange [lsort -real -decreasing -index 0 $detours] 0 9] {
    lassign $detour length hpwl name
    lappend lines [format "  %7.1f um of guides for %6.1f um half perimeter: %s" $length $hpwl $name]
  }
  set channel [open $::env(LEVEL_DIR)/$stage.figures.rpt a]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
