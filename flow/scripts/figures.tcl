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

# Clock arrival at the registers at each corner, and the spread of the port registers around its mean
proc clock_arrivals {} {
  set port_registers [dict create]
  set port_pins [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $port_pins {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set lines {}
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    set port_arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
      set arrival [get_property $pin $property]
      lappend arrivals $arrival
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_arrivals $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "clock at %-4s  registers %.1f to %.1f ps, mean %.1f ps, port registers %+.1f to %+.1f ps" \
      $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
      [expr {[tcl::mathfunc::min {*}$port_arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$port_arrivals] - $mean}]]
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
