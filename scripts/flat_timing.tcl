# Flat timing across the hierarchy

set started [clock seconds]
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/liberty.tcl
source $project/scripts/hierarchy.tcl

# Stop with status 2 when the run cannot go on
proc fail_to_run {message} {
  puts "FAIL cannot run: $message"
  puts "FLAT TIMING FAIL"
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

proc progress {message} {
  puts [format "\[%4d s\] %s" [expr {[clock seconds] - $::started}] $message]
}

proc setting {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne {}} {
    return $::env($name)
  }
  if {$default eq {}} {
    fail_to_run "$name is not set"
  }
  return $default
}

# Settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
  fail_to_run "FLAT_CORNER is $corner, not slow or fast"
}
set top [setting FLAT_TOP muhabura_xpt]
set partition [setting FLAT_PARTITION xpt_partition]
set partition_count [setting FLAT_PARTITION_COUNT 4]
set sdc_file [setting FLAT_SDC $project/constraints/$top.$mode.sdc]
set inputs [dict create \
  "top netlist" [setting FLAT_TOP_NETLIST] \
  "partition netlist" [setting FLAT_PARTITION_NETLIST] \
  "top SPEF" [setting FLAT_TOP_SPEF] \
  "partition SPEF" [setting FLAT_PARTITION_SPEF] \
  SDC $sdc_file]
dict for {label path} $inputs {
  if {![file readable $path]} {
    fail_to_run "no $label at $path"
  }
}
sta::set_thread_count [setting FLAT_THREADS 4]
puts "Flat timing of $top, mode $mode, corner $corner"
dict for {label path} $inputs {
  puts "  $label: $path"
}

read_corner_liberty $corner

# Link the top over the partition's own netlist
set linked [link_hierarchy $top $partition [dict get $inputs "top netlist"] [dict get $inputs "partition netlist"]]
puts -nonewline [dict get $linked text]
set partition_names [dict get $linked names]
set partitions [expr {$partition_names eq {} ? {} : [get_cells $partition_names]}]
set twice [dict get $linked twice]
set hollow [dict get $linked hollow]
set unresolved [dict get $linked unresolved]
item link [expr {[llength $partition_names] == $partition_count && $hollow eq {} && $unresolved == 0 && $twice eq {}}] \
  "$top with [llength $partition_names] of $partition_count $partition instances ([join $partition_names {, }]),\
  [sta::network_leaf_instance_count] leaf cells, $unresolved unresolved references,\
  [expr {$hollow eq {} ? {none empty} : "empty: [join $hollow {, }]"}],\
  [llength $twice] modules defined in both netlists[expr {$twice eq {} ? {} : " ([join [lrange $twice 0 4] {, }])"}]"

# Read the parasitics before the constraints, as signoff does, so that at_mean_arrival takes its reference register
# on the extracted wires, and again after them, because a load set later would be timed without them
proc read_parasitics {} {
  return [read_hierarchy_parasitics [dict get $::inputs "top SPEF"] [dict get $::inputs "partition SPEF"] \
    $::partition_names]
}
set parasitics [read_parasitics]

# Read the constraints as on a routed database, with its clock tree built. The port budgets count from a register of
# the top itself, as in signoff's session of the top, where the partitions are blocks.
progress "Reading $sdc_file"
set ::clock_tree_built 1
take_reference_from_top_registers $partition_names [macro_cells]
set sdc_text [captured {read_sdc $sdc_file}]
puts -nonewline $sdc_text
set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_text]
item sdc [expr {$sdc_warnings == 0}] "$sdc_warnings warnings or errors while reading the constraints"
if {[regexp -line {^Error} $sdc_text]} {
  fail_to_run "the constraints stop with an error"
}
set_propagated_clock [all_clocks]

# Hold the clock gates' test enables at 0 where the mode ties them to 1, and count the gates whose enable is
# still constant 1, since OpenSTA drops their rising edge. Those that the constraints tied before at_mean_arrival
# took its reference were held then.
set gates [hold_gate_test_enables]
set held [dict get $gates held]
if {[gate_hold_counts] ne {}} {
  incr held [dict get [gate_hold_counts] held]
}
puts "Note: $held of [dict get $gates enables] clock gate test enables held at 0 in place of 1"
set stuck_gates [dict get $gates stuck]
item clock_gates [expr {$stuck_gates eq {}}] "[llength $stuck_gates] of [dict get $gates gates] clock gates with ENA\
  constant 1, whose registers OpenSTA leaves untimed[expr {$stuck_gates eq {} ? {} :
  " ([join [lrange $stuck_gates 0 4] {, }])"}]"

# Derate the partition's FIFO macros by 10% in place of 5% because they have a typical view only. The top's
# constraints derate only the top's own SRAMs.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Read the parasitics again, after the constraints
set parasitics [read_parasitics]
report_port_references
puts -nonewline [dict get $parasitics text]
dict with parasitics {}
set spef_warnings $warnings
set owners [dict create top 0]
foreach name $partition_names {
  dict set owners $name 0
}
foreach driver $missing {
  set owner [lindex [split $driver /] 0]
  dict incr owners [expr {[dict exists $owners $owner] ? $owner : "top"}]
}
item parasitics [expr {$spef_warnings == 0 && [llength $missing] == 0}] \
  "[llength $missing] loaded drivers not fully annotated\
  ([join [lmap {owner count} $owners {string cat "$count in $owner"}] {, }]), $partial of them partially,\
  $unloaded of $unannotated unannotated drivers left out for want of a load, $spef_warnings warnings or errors in\
  the SPEF"
foreach driver [lrange $missing 0 19] {
  puts "  not annotated: $driver"
}

# Check that clocks reach every register and that every endpoint is constrained
progress "Checking the constraints for unclocked registers and unconstrained endpoints"
set setup_text [captured {check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops}]
set setup_lines [regexp -all -line {^Warning} $setup_text]
item constrained [expr {$setup_lines == 0}] "$setup_lines check_setup findings"
if {$setup_lines > 0} {
  puts [join [lrange [split $setup_text \n] 0 40] \n]
}

# Time setup at the slow corner and hold at the fast corner
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
progress "Timing $check"
if {[catch {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  set boundary [get_pins -of_objects $partitions]
  set boundary_paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
  if {[llength $boundary_paths] == 0} {
    fail_to_run "no timed path crosses a partition boundary"
  }
  set boundary_worst [tcl::mathfunc::min {*}[lmap path $boundary_paths {sta::time_sta_ui [$path slack]}]]

  puts ""
  puts "Worst $check paths, $mode mode, $corner corner"
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  puts ""
  puts "Worst $check paths across a partition boundary, $mode mode, $corner corner"
  report_checks -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  puts ""
  puts "Endpoints that miss $check"
  report_checks -path_delay $side -group_path_count 100 -slack_max 0 -format end -digits 1
  puts ""
} message]} {
  fail_to_run "the timing reports stop: $message"
}

puts [format "%s %s %s: worst slack %.1f ps, TNS %.1f ps, %d violating endpoints, worst across a boundary %.1f ps" \
  $check $mode $corner $worst $total $violators $boundary_worst]
item "$check $mode $corner" [expr {$worst >= 0 && $violators == 0}] \
  [format "worst slack %.1f ps, TNS %.1f ps, %d violating endpoints" $worst $total $violators]
item "$check $mode $corner boundary" [expr {$boundary_worst >= 0}] \
  [format "worst slack %.1f ps on paths across a partition boundary" $boundary_worst]

# Report clock arrival at the registers of both levels, late at SS and early at FF
if {[catch {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  foreach clock [all_clocks] {
    set arrivals [dict create top {} partition {}]
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set arrival [get_property $pin $property]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set owner [expr {[lindex [split [get_full_name $pin] /] 0] in $partition_names ? "partition" : "top"}]
        dict lappend arrivals $owner $arrival
      }
    }
    set all [concat [dict get $arrivals top] [dict get $arrivals partition]]
    if {[llength $all] == 0} {
      continue
    }
    set means {}
    dict for {owner values} $arrivals {
      if {[llength $values] == 0} {
        lappend means none
      } else {
        lappend means [format "%.1f ps" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      }
    }
    set least [tcl::mathfunc::min {*}$all]
    set most [tcl::mathfunc::max {*}$all]
    puts [format "Figure clock %s at %s: %d registers from %.1f to %.1f ps, skew %.1f ps, mean %s at the top's\
      registers and %s at the partitions'" [get_name $clock] [dict get {slow SS fast FF} $corner] [llength $all] \
      $least $most [expr {$most - $least}] {*}$means]
  }
} message]} {
  fail_to_run "the clock figures stop: $message"
}

progress "Done"
if {$misses > 0} {
  puts "FLAT TIMING FAIL: $misses items, $mode $corner"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
exit 0
