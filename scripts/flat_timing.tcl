# Flat timing across the hierarchy

set started [clock seconds]
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/liberty.tcl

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

# Run a command and return what it printed, warnings included
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "\nError: [regsub {^Error: } $message {}]\n"
  }
  return $text
}

# Tell whether a driver, an instance pin or a port, has a load anywhere in the flat design
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq {}} {
    set port [get_ports -quiet $name]
    if {$port eq {}} {
      fail_to_run "report_parasitic_annotation names $name, which is no pin or port"
    }
    set pin [sta::get_port_pin $port]
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set loaded 1
    }
  }
  $edges finish
  return $loaded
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

# Read one corner's Liberty alone, because a session with several corners mixes their clock latencies
progress "Reading the $corner Liberty"
# Silence the kit's warnings about timing groups from output pins, thousands of lines that bury the report
suppress_msg 1212
if {[catch {liberty_files $corner} files]} {
  fail_to_run $files
}
foreach file $files {
  if {[catch {read_liberty $file} message]} {
    fail_to_run $message
  }
}

# Link the top over the partition's own netlist
progress "Reading the netlists"
set modules [dict create]
foreach label {"partition netlist" "top netlist"} {
  if {[catch {read_verilog [dict get $inputs $label]} message]} {
    fail_to_run $message
  }

  # List the modules that each netlist defines, because the reader lets a second definition replace the first
  set channel [open [dict get $inputs $label]]
  foreach {line name} [regexp -all -inline -line {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} [read $channel]] {
    dict lappend modules $name $label
  }
  close $channel
}
set twice [dict keys [dict filter $modules script {name labels} {expr {[llength $labels] > 1}}]]
if {![dict exists $modules $partition] || [dict get $modules $partition] ne {{partition netlist}}} {
  fail_to_run "the partition netlist must define $partition and the top netlist must not"
}
set link_text [captured {set linked [link_design -no_black_boxes $top]}]
puts -nonewline $link_text
if {![info exists linked] || !$linked} {
  fail_to_run "$top does not link"
}
set partitions [get_cells -quiet -filter "ref_name == $partition" *]
set partition_names [lmap inst $partitions {get_full_name $inst}]
set hollow {}
foreach inst $partitions {
  if {![get_property $inst is_hierarchical]
    || [llength [get_cells -quiet -filter "is_hierarchical == 0" [get_full_name $inst]/*]] == 0} {
    lappend hollow [get_full_name $inst]
  }
}
set unresolved [regexp -all -line {not found|black box|unknown} $link_text]
item link [expr {[llength $partitions] == $partition_count && $hollow eq {} && $unresolved == 0 && $twice eq {}}] \
  "$top with [llength $partitions] of $partition_count $partition instances ([join $partition_names {, }]),\
  [sta::network_leaf_instance_count] leaf cells, $unresolved unresolved references,\
  [expr {$hollow eq {} ? {none empty} : "empty: [join $hollow {, }]"}],\
  [llength $twice] modules defined in both netlists[expr {$twice eq {} ? {} : " ([join [lrange $twice 0 4] {, }])"}]"

# Read the constraints as on a routed database, with its clock tree built
progress "Reading $sdc_file"
set ::clock_tree_built 1
set sdc_text [captured {read_sdc $sdc_file}]
puts -nonewline $sdc_text
set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_text]
item sdc [expr {$sdc_warnings == 0}] "$sdc_warnings warnings or errors while reading the constraints"
if {[regexp -line {^Error} $sdc_text]} {
  fail_to_run "the constraints stop with an error"
}
set_propagated_clock [all_clocks]

# Hold the test enable of every clock gate that the mode ties to 1 at 0 on the gate's own pin. The ICG's Liberty
# has a fall-only CLK to GCLK arc under ENA + SE, and when case analysis makes that 1, OpenSTA disables the
# unconditional arc with its rising edge, which leaves every register behind the gate untimed without a
# check_setup warning (tests/icg_test_enable.sh). With SE at 0 and ENA free the rising edge takes the unconditional
# arc, as it does through the real gate in shift mode.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
set test_enables [get_pins -quiet -filter "lib_pin_name == SE" -of_objects $gates]
set open_gates {}
foreach pin $test_enables {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend open_gates $pin
  }
}
if {[llength $open_gates] > 0} {
  suppress_msg 1521
  set_case_analysis 0 $open_gates
}
puts "Note: [llength $open_gates] of [llength $test_enables] clock gate test enables held at 0 in place of 1"

# Count the gates whose enable is still constant 1, since they drop the rising edge in the same way
set stuck_gates {}
foreach pin [get_pins -quiet -filter "lib_pin_name == ENA" -of_objects $gates] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend stuck_gates [get_full_name $pin]
  }
}
item clock_gates [expr {$stuck_gates eq {}}] "[llength $stuck_gates] of [llength $gates] clock gates with ENA\
  constant 1, whose registers OpenSTA leaves untimed[expr {$stuck_gates eq {} ? {} :
  " ([join [lrange $stuck_gates 0 4] {, }])"}]"

# Derate the partition's FIFO macros by 10% in place of 5% because they have a typical view only. The top's
# constraints derate only the top's own SRAMs.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Read the parasitics after the constraints, because a load set later would be timed without them
progress "Reading the top's parasitics"
set spef_text [captured {read_spef [dict get $inputs "top SPEF"]}]
foreach name $partition_names {
  progress "Reading the partition's parasitics for $name"
  append spef_text [captured {read_spef -path $name [dict get $inputs "partition SPEF"]}]
}
puts -nonewline $spef_text
set spef_warnings [regexp -all -line {^(Warning|Error)} $spef_text]
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts [string range $annotation 0 2000]
  fail_to_run "report_parasitic_annotation printed no counts"
}
set split [string first "partially unannotated drivers" $annotation]
set unannotated_list [string range $annotation 0 $split]
set partial_list [string range $annotation $split end]

# Count the unannotated drivers that have a load, since an extraction writes nothing for a net without one (the
# tree's dummy loads, unused SRAM outputs), and every partially annotated driver
set missing {}
set unloaded 0
foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $unannotated_list] {
  if {[has_load $driver]} {
    lappend missing $driver
  } else {
    incr unloaded
  }
}
foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $partial_list] {
  lappend missing $driver
}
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
