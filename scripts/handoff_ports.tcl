# Netlist ports against LEF pins

# Stop with status 2 when an input cannot be read
proc fail_to_run {message} {
  puts "PORTS FAIL: cannot run: $message"
  exit 2
}

if {[llength $argv] < 3} {
  fail_to_run "usage: tclsh handoff_ports.tcl MACRO LEF VERILOG..."
}
lassign $argv macro lef
set netlists [lrange $argv 2 end]

proc slurp {path} {
  if {![file readable $path]} {
    fail_to_run "no file $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the macro's pins from the LEF, line by line: signal pins with their directions, supply pins apart
set lef_pins [dict create]
set supplies [dict create]
set inside 0
set pin ""
set found 0
foreach line [split [slurp $lef] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  lassign $words first second
  if {!$inside} {
    if {$first eq "MACRO" && $second eq $macro} {
      set inside 1
      set found 1
    }
    continue
  }
  if {$pin eq ""} {
    if {$first eq "END" && $second eq $macro} {
      set inside 0
    } elseif {$first eq "PIN"} {
      set pin $second
      set direction ""
      set use SIGNAL
    }
    continue
  }
  if {$first eq "DIRECTION"} {
    set direction [string tolower $second]
  } elseif {$first eq "USE"} {
    set use $second
  } elseif {$first eq "END" && $second eq $pin} {
    if {$direction ni {input output inout}} {
      fail_to_run "pin $pin of $macro has no direction that can be read"
    }
    if {$use in {POWER GROUND}} {
      dict set supplies $pin $use
    } else {
      dict set lef_pins $pin $direction
    }
    set pin ""
  }
}
if {!$found} {
  fail_to_run "no MACRO $macro in $lef"
}
if {$inside} {
  fail_to_run "no END $macro in $lef"
}
if {![dict size $lef_pins]} {
  fail_to_run "$macro in $lef has no signal pin"
}
puts "Read $lef: [dict size $lef_pins] signal pins and [dict size $supplies] supply pins of $macro"

# Read the module's ports from a Verilog file, one entry a bit
proc module_ports {path module} {
  set text [slurp $path]
  regsub -all {\(\*.*?\*\)} $text {} text
  regsub -all {//[^\n]*} $text {} text
  if {![regexp -indices "(?:^|\\n)\\s*module\\s+\\\\?$module\[\\s(;\]" $text found]} {
    fail_to_run "no module $module in $path"
  }
  set body [string range $text [lindex $found 0] end]
  set stop [string first endmodule $body]
  if {$stop < 0} {
    fail_to_run "module $module in $path has no endmodule"
  }
  set ports [dict create]
  foreach statement [split [string range $body 0 $stop] ";"] {
    set statement [string trim $statement]
    if {![regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(-?[0-9]+):(-?[0-9]+)\]\s*)?(.+)$} $statement -> direction first last names]} {
      continue
    }
    foreach name [split $names ,] {
      set name [string trim $name]
      regsub {^\\} $name {} name
      if {![regexp {^\S+$} $name]} {
        fail_to_run "$path: cannot read the port '$name' of $module"
      }
      if {$first eq ""} {
        dict set ports $name $direction
        continue
      }
      set step [expr {$first >= $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {![dict size $ports]} {
    fail_to_run "module $module in $path has no port"
  }
  return $ports
}

# Compare each netlist's ports with the LEF's signal pins, both ways and with directions
set failed 0
foreach netlist $netlists {
  set ports [module_ports $netlist $macro]
  set misses {}
  set supply_ports 0
  dict for {name direction} $ports {
    if {[dict exists $supplies $name]} {
      incr supply_ports
    } elseif {![dict exists $lef_pins $name]} {
      lappend misses "$name ($direction) is a port of $netlist but no signal pin of the LEF"
    } elseif {[dict get $lef_pins $name] ne $direction} {
      lappend misses "$name is an $direction in $netlist but an [dict get $lef_pins $name] in the LEF"
    }
  }
  dict for {name direction} $lef_pins {
    if {![dict exists $ports $name]} {
      lappend misses "$name ($direction) is a signal pin of the LEF but no port of $netlist"
    }
  }

  # Take supply pins, whose directions differ between formats, as ports only in a netlist that has any of them
  if {$supply_ports} {
    dict for {name use} $supplies {
      if {![dict exists $ports $name]} {
        lappend misses "$name ($use) is a supply pin of the LEF but no port of $netlist, which has other supply ports"
      }
    }
  }
  foreach miss [lrange $misses 0 19] {
    puts "FAIL $miss"
  }
  if {[llength $misses] > 20} {
    puts "FAIL and [expr {[llength $misses] - 20}] more"
  }
  if {[llength $misses]} {
    incr failed
    puts "Ports of $netlist: [llength $misses] differences from the LEF"
  } else {
    puts "Ports of $netlist: all [dict size $ports] match the LEF's pins, the $supply_ports supply ports by name and the\
      others with their directions"
  }
}

# Check that the abstract has its supplies
foreach use {POWER GROUND} {
  if {$use ni [dict values $supplies]} {
    puts "FAIL the LEF has no $use pin"
    incr failed
  }
}

if {$failed} {
  puts "PORTS FAIL: $macro"
  exit 1
}
puts "PORTS PASS: $macro, [llength $netlists] netlists against $lef"
