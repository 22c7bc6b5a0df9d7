# Clock insertion across the hierarchy

set started [clock seconds]
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/liberty.tcl
source $project/scripts/hierarchy.tcl

# Stop with status 2 when the measurement cannot run
proc fail_to_run {message} {
  puts "FAIL cannot run: $message"
  puts "CLOCK INSERTION FAIL"
  exit 2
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
set mode [setting CLOCK_MODE]
set corner [setting CLOCK_CORNER]
if {$corner ni {slow fast}} {
  fail_to_run "CLOCK_CORNER is $corner, not slow or fast"
}
set label [setting CLOCK_LABEL]
set top [setting CLOCK_TOP muhabura_xpt]
set partition [setting CLOCK_PARTITION xpt_partition]
set partition_count [setting CLOCK_PARTITION_COUNT 4]
set clock_names [setting CLOCK_NAMES "core_clk hclk"]
set partition_clocks [setting CLOCK_PARTITION_CLOCKS core_clk]
set inputs [dict create \
  "top netlist" [setting CLOCK_TOP_NETLIST] \
  "partition netlist" [setting CLOCK_PARTITION_NETLIST] \
  "top SPEF" [setting CLOCK_TOP_SPEF] \
  "partition SPEF" [setting CLOCK_PARTITION_SPEF] \
  SDC [setting CLOCK_SDC $project/constraints/$top.$mode.sdc]]
dict for {name path} $inputs {
  if {![file readable $path]} {
    fail_to_run "no $name at $path"
  }
}
sta::set_thread_count [setting CLOCK_THREADS 2]
set process [dict get {slow SS fast FF} $corner]
puts "Clock insertion of $top, mode $mode, corner $process, measured on $label"
dict for {name path} $inputs {
  puts "  $name: $path"
}

# Read the hierarchy
read_corner_liberty $corner
set linked [link_hierarchy $top $partition [dict get $inputs "top netlist"] [dict get $inputs "partition netlist"]]
set partition_names [dict get $linked names]
if {[llength $partition_names] != $partition_count || [dict get $linked hollow] ne {}
  || [dict get $linked unresolved] > 0 || [dict get $linked twice] ne {}} {
  puts -nonewline [dict get $linked text]
  fail_to_run "$top links [llength $partition_names] of $partition_count $partition instances,\
    [llength [dict get $linked hollow]] of them empty, with [dict get $linked unresolved] unresolved references and\
    [llength [dict get $linked twice]] modules defined in both netlists"
}
puts "Linked $top with [join $partition_names {, }], [sta::network_leaf_instance_count] leaf cells"

# Read the mode's constraints as on a built tree, with the clocks propagated
progress "Reading [dict get $inputs SDC]"
set ::clock_tree_built 1
set sdc_text [captured {read_sdc [dict get $inputs SDC]}]
puts -nonewline $sdc_text
if {[regexp -line {^Error} $sdc_text]} {
  fail_to_run "the constraints stop with an error"
}
set_propagated_clock [all_clocks]
set gates [hold_gate_test_enables]
puts "Note: [dict get $gates held] of [dict get $gates enables] clock gate test enables held at 0 in place of 1"

# Read the parasitics after the constraints, because a load set later would be timed without them
set parasitics [read_hierarchy_parasitics [dict get $inputs "top SPEF"] [dict get $inputs "partition SPEF"] \
  $partition_names]
set missing [dict get $parasitics missing]
if {[dict get $parasitics warnings] > 0 || [llength $missing] > 0} {
  puts -nonewline [dict get $parasitics text]
  fail_to_run "[dict get $parasitics warnings] warnings or errors in the SPEF and [llength $missing] loaded drivers\
    not fully annotated[expr {$missing eq {} ? {} : " ([join [lrange $missing 0 4] {, }])"}]"
}
puts "Parasitics on every loaded driver, [dict get $parasitics unloaded] unloaded drivers without"

# Give the figures of one group of clock pins
proc figure {clock group arrivals} {
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach value [list $least $most $mean] {
    if {![string is double -strict $value] || $value != $value || abs($value) > 1e5} {
      fail_to_run "$clock at $group gives an arrival of $value ps"
    }
  }
  puts [format "Figure clock %s %s %s %-8s %5d pins, min %6.1f ps, max %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
    $clock $::mode $::process $group [llength $arrivals] $least $most $mean [expr {$most - $least}]]
  return $mean
}

# Collect the arrival at every register clock pin by level, late at SS and early at FF, with the SRAMs apart
progress "Measuring clock arrival"
set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set defined [lmap clock [all_clocks] {get_name $clock}]
foreach clock_name $clock_names {
  if {$clock_name ni $defined} {
    fail_to_run "no clock $clock_name in the constraints (defined: [join $defined {, }])"
  }
  set arrivals [dict create top {} macros {}]
  foreach name $partition_names {
    dict set arrivals $name {}
  }
  set unparsed {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
      lappend unparsed "[get_full_name $pin] ($arrival)"
      continue
    }
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      dict lappend arrivals macros $arrival
    } elseif {$owner in $partition_names} {
      dict lappend arrivals $owner $arrival
    } else {
      dict lappend arrivals top $arrival
    }
  }
  if {$unparsed ne {}} {
    fail_to_run "[llength $unparsed] $clock_name register clock pins have no arrival: [join [lrange $unparsed 0 4] {, }]"
  }

  # Require registers at the top and, for a partition clock, in every partition
  if {[dict get $arrivals top] eq {}} {
    fail_to_run "$clock_name reaches no register of the top"
  }
  set registers {}
  set top_mean [figure $clock_name top [dict get $arrivals top]]
  lappend registers {*}[dict get $arrivals top]
  foreach name $partition_names {
    set values [dict get $arrivals $name]
    if {$values eq {}} {
      if {$clock_name in $partition_clocks} {
        fail_to_run "$clock_name reaches no register of $name"
      }
      continue
    }
    set mean [figure $clock_name $name $values]
    lappend registers {*}$values
    puts [format "  %s mean %+.1f ps from the top's" $name [expr {$mean - $top_mean}]]
  }
  if {[dict get $arrivals macros] ne {}} {
    figure $clock_name SRAMs [dict get $arrivals macros]
  }
  figure $clock_name all $registers
}

progress "Done"
puts "CLOCK INSERTION MEASURED: $mode $process"
exit 0
