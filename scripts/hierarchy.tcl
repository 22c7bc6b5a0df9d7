# Hierarchy reading for sta

# The caller defines fail_to_run and progress.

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

# Read one corner's Liberty alone, because a session with several corners mixes their clock latencies
proc read_corner_liberty {corner} {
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
}

# Link the top over the partition's own netlist. Return a dict of the partition instances (names), the link's
# printed text (text), the modules defined in both netlists (twice), the partition instances without leaf cells
# (hollow) and the count of unresolved references (unresolved).
proc link_hierarchy {top partition top_netlist partition_netlist} {
  progress "Reading the netlists"
  set modules [dict create]
  foreach {label path} [list "partition netlist" $partition_netlist "top netlist" $top_netlist] {
    if {[catch {read_verilog $path} message]} {
      fail_to_run $message
    }

    # List the modules that each netlist defines, because the reader lets a second definition replace the first
    set channel [open $path]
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
  if {![info exists linked] || !$linked} {
    puts -nonewline $link_text
    fail_to_run "$top does not link"
  }
  set partitions [get_cells -quiet -filter "ref_name == $partition" *]
  set hollow {}
  foreach inst $partitions {
    if {![get_property $inst is_hierarchical]
      || [llength [get_cells -quiet -filter "is_hierarchical == 0" [get_full_name $inst]/*]] == 0} {
      lappend hollow [get_full_name $inst]
    }
  }
  return [dict create names [lmap inst $partitions {get_full_name $inst}] text $link_text twice $twice \
    hollow $hollow unresolved [regexp -all -line {not found|black box|unknown} $link_text]]
}

# Hold the test enable of every clock gate that the mode ties to 1 at 0 on the gate's own pin. The ICG's Liberty
# has a fall-only CLK to GCLK arc under ENA + SE, and when case analysis makes that 1, OpenSTA disables the
# unconditional arc with its rising edge, which leaves every register behind the gate untimed without a
# check_setup warning (tests/icg_test_enable.sh). With SE at 0 and ENA free the rising edge takes the unconditional
# arc, as it does through the real gate in shift mode. Return the count of enables held, the count of gates and
# the gates whose ENA is still constant 1, which drop the rising edge in the same way.
proc hold_gate_test_enables {} {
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
  set stuck_gates {}
  foreach pin [get_pins -quiet -filter "lib_pin_name == ENA" -of_objects $gates] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend stuck_gates [get_full_name $pin]
    }
  }
  return [dict create held [llength $open_gates] enables [llength $test_enables] gates [llength $gates] \
    stuck $stuck_gates]
}

# Read the top's parasitics and the partition's once for each instance. Return a dict of the printed text (text),
# the warnings and errors in it (warnings), the loaded drivers without full annotation (missing), how many of those
# are only partially annotated (partial), and the unannotated drivers left out for want of a load (unloaded, of
# unannotated).
proc read_hierarchy_parasitics {top_spef partition_spef partition_names} {
  progress "Reading the top's parasitics"
  set spef_text [captured {read_spef $top_spef}]
  foreach name $partition_names {
    progress "Reading the partition's parasitics for $name"
    append spef_text [captured {read_spef -path $name $partition_spef}]
  }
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
  return [dict create text $spef_text warnings [regexp -all -line {^(Warning|Error)} $spef_text] \
    missing $missing partial $partial unloaded $unloaded unannotated $unannotated]
}

# Take the port budgets' reference register from the top's own registers, as signoff does at the top. The SDC's
# at_mean_arrival (signoff's /opt/signoff/sdc.tcl) leaves out the instances of the database's block masters, which at
# the top are the partitions and the SRAMs. In sta there is no database, so it finds no block and takes the mean over
# every register of the flat design, the partitions' among them. Once the SDC has sourced that file, its register
# list is narrowed here to the clock pins of the top's own standard cells: not inside one of partition_names, nor
# on one of macro_cells. The narrowing is put back each time the file is sourced. Before the first narrowing, the
# clock gates' test enables that the mode ties to 1 are held at 0 (hold_gate_test_enables), so that the registers
# behind the gates have clock arrivals when the reference is taken, as signoff times them; gate_hold_counts returns
# what that call held.
proc take_reference_from_top_registers {partition_names macro_cells} {
  set ::reference_partitions $partition_names
  set ::reference_macro_cells $macro_cells
  set ::reference_gate_hold {}
  trace add execution source leave narrow_reference_registers
}

proc gate_hold_counts {} {
  return [expr {[info exists ::reference_gate_hold] ? $::reference_gate_hold : {}}]
}

proc narrow_reference_registers {command code result operation} {
  if {[info commands ::clock_arrival::latencies] eq {} || [info commands ::clock_arrival::narrowed] ne {}} {
    return
  }
  if {$::reference_gate_hold eq {}} {
    set ::reference_gate_hold [hold_gate_test_enables]
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[reference_register $pin]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  proc ::clock_arrival::reference_register {pin} {
    if {[lindex [split [sta::get_full_name $pin] /] 0] in $::reference_partitions} {
      return 0
    }
    return [expr {[[[$pin instance] cell] name] ni $::reference_macro_cells}]
  }
  # Mark the narrowing, which sourcing the file again removes with the procedures that it defines anew
  proc ::clock_arrival::narrowed {} {}
  trace add command ::clock_arrival::latencies delete {apply {{args} {
    catch {rename ::clock_arrival::narrowed {}}
    catch {rename ::clock_arrival::all_latencies {}}
  }}}
}

# Report the reference pin that at_mean_arrival took for each clock, with its arrival, and the mean arrival over
# the registers that it took it from, at the session's one corner
proc report_port_references {} {
  if {[info commands ::clock_arrival::measure] eq {} || ![array exists ::clock_arrival::chosen]} {
    puts "Note: the constraints take no port reference from at_mean_arrival"
    return
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    lassign [::clock_arrival::measure $clock] name pins means
    set pin $::clock_arrival::chosen($key)
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [expr {[dict exists $at $clock] ? [sta::time_sta_ui [lindex [dict get $at $clock] 1]] : "none"}]
    set mean [expr {[dict size $means] ? [sta::time_sta_ui [lindex $means 1]] : "none"}]
    puts [format "Note: port reference of %s: %s at %s ps, mean over %d registers %s ps" $clock $label \
      [expr {$arrival eq "none" ? $arrival : [format %.1f $arrival]}] [dict size $pins] \
      [expr {$mean eq "none" ? $mean : [format %.1f $mean]}]]
  }
}
