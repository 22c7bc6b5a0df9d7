# Scan chain tracer

# Stop with status 2 when the netlist cannot be read
proc fail_to_run {message} {
  puts "scan_chains: cannot run: $message"
  exit 2
}

if {[llength $argv] < 3} {
  fail_to_run "usage: tclsh scan_chains.tcl TOP ARGS_FILE NETLIST..."
}
lassign $argv top args_file
set netlists [lrange $argv 2 end]

# Name a net bit the same way wherever it is written
proc plain {name} {
  set name [string trim $name]
  if {[regexp {^\\([A-Za-z_][A-Za-z0-9_$]*)$} $name -> bare]} {
    return $bare
  }
  return $name
}

# Expand a net expression of module into its bits, most significant first
proc expand {module expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $expression 1 end-1] ,] {
      lappend bits {*}[expand $module $part]
    }
    return $bits
  }
  if {[regexp {^([0-9]+)'[bB]([01xXzZ_]+)$} $expression -> width value]} {
    set value [string map {_ {}} $value]
    set bits [split [format %*s $width $value] {}]
    return [lmap bit $bits {expr {$bit eq " " ? "const0" : "const[string tolower $bit]"}}]
  }
  if {[regexp {^([0-9]+)'[hHdD]} $expression -> width]} {
    return [lrepeat $width const]
  }
  if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[([0-9]+)(?::([0-9]+))?\])?$} $expression -> name first last]} {
    fail_to_run "$module: cannot read the net expression '$expression'"
  }
  set name [plain $name]
  if {$first eq "" && [dict exists $::ranges $module $name]} {
    lassign [dict get $::ranges $module $name] first last
  }
  if {$first eq ""} {
    return [list $name]
  }
  if {$last eq ""} {
    set last $first
  }
  set step [expr {$first >= $last ? -1 : 1}]
  set bits {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Resolve and join the nets that assigns connect
proc find {module net} {
  while {[dict exists $::alias $module $net]} {
    set net [dict get $::alias $module $net]
  }
  return $net
}

proc join_nets {module left right} {
  set left [find $module $left]
  set right [find $module $right]
  if {$left ne $right} {
    dict set ::alias $module $left $right
  }
}

# Read the netlists
set ranges [dict create]
set alias [dict create]
set ports [dict create]
set instances [dict create]
foreach netlist $netlists {
  if {![file readable $netlist]} {
    fail_to_run "no netlist $netlist"
  }
  puts "Reading $netlist"
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  regsub -all {\(\*[^*]*\*\)} $text {} text
  regsub -all {//[^\n]*} $text {} text

  foreach body [split [string map {endmodule \x01} $text] \x01] {
    set statements [split $body ";"]
    if {![regexp {^\s*module\s+(\S+)} [lindex $statements 0] -> module]} {
      continue
    }
    if {[dict exists $instances $module]} {
      fail_to_run "module $module is defined twice"
    }
    dict set instances $module [dict create]
    dict set ports $module [dict create]
    dict set alias $module [dict create]
    set assigns {}
    foreach statement [lrange $statements 1 end] {
      set statement [string trim $statement]
      set declaration {^(input|output|inout|wire)\s*(?:\[([0-9]+):([0-9]+)\])?\s*(.*)$}
      if {[regexp $declaration $statement -> kind first last names]} {
        foreach name [split $names ,] {
          set name [plain $name]
          if {$first ne ""} {
            dict set ranges $module $name [list $first $last]
          }
          if {$kind ne "wire"} {
            dict set ports $module $name $kind
          }
        }
      } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        lappend assigns $left $right
      } elseif {[regexp {^(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name pins]} {
        set connections [dict create]
        foreach {-> pin net} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $pins] {
          dict set connections $pin $net
        }
        dict set instances $module [plain $name] [list $master $connections]
      } elseif {$statement ne ""} {
        fail_to_run "$module: cannot read the statement '[string range $statement 0 80]'"
      }
    }
    foreach {left right} $assigns {
      foreach left_bit [expand $module $left] right_bit [expand $module $right] {
        if {$left_bit eq "" || $right_bit eq ""} {
          fail_to_run "$module: widths differ in assign $left = $right"
        }
        join_nets $module $left_bit $right_bit
      }
    }
  }
}
if {![dict exists $instances $top]} {
  fail_to_run "no module $top in [join $netlists {, }]"
}

# Give each pin of an instance its net bit, by pin name or pin name and index
proc pin_nets {module master connections} {
  set result [dict create]
  dict for {pin net} $connections {
    set bits [expand $module $net]
    if {[llength $bits] == 1 && ![dict exists $::ranges $master $pin]} {
      dict set result $pin [find $module [lindex $bits 0]]
      continue
    }
    if {[dict exists $::ranges $master $pin]} {
      lassign [dict get $::ranges $master $pin] first last
    } else {
      lassign [list [expr {[llength $bits] - 1}] 0] first last
    }
    set step [expr {$first >= $last ? -1 : 1}]
    set index $first
    foreach bit $bits {
      dict set result "$pin\[$index\]" [find $module $bit]
      incr index $step
    }
  }
  return $result
}

# Index the loads that a chain can pass through: scan inputs of flops, buffers, inverters and blocks
proc index_module {module} {
  if {[dict exists $::indexed $module]} {
    return
  }
  set loads [dict create]
  set outputs [dict create]
  set drivers [dict create]
  set flops 0
  dict for {name entry} [dict get $::instances $module] {
    lassign $entry master connections
    set nets [pin_nets $module $master $connections]
    dict for {pin net} $nets {
      if {$pin in {Y QN Q GCLK H L CON SN} || [string match {scan_out*} $pin]} {
        dict lappend drivers $net $name
      }
    }
    if {[regexp {^SDF[HL]} $master]} {
      incr flops
      if {[dict exists $nets SI]} {
        dict lappend loads [dict get $nets SI] [list flop $name SI 1]
      }
      dict set outputs $name [expr {[dict exists $nets QN] ? [dict get $nets QN] : ""}]
    } elseif {[regexp {^(BUF|HB)[^_]*_ASAP7} $master] && [dict exists $nets A] && [dict exists $nets Y]} {
      dict lappend loads [dict get $nets A] [list pass $name A 0]
      dict set outputs $name [dict get $nets Y]
    } elseif {[regexp {^(INV|CKINVDC)[^_]*_ASAP7} $master] && [dict exists $nets A] && [dict exists $nets Y]} {
      dict lappend loads [dict get $nets A] [list pass $name A 1]
      dict set outputs $name [dict get $nets Y]
    } elseif {[dict exists $::instances $master]} {
      index_module $master
      incr flops [dict get $::indexed $master flops]
      dict for {pin net} $nets {
        if {[string match {scan_in*} $pin]} {
          dict lappend loads $net [list block $name $pin 0]
        }
      }
      dict set outputs $name $nets
    }
  }
  set ends [dict create]
  dict for {port direction} [dict get $::ports $module] {
    if {$direction eq "output" && [string match scan_out* $port]} {
      foreach bit [expand $module $port] {
        dict set ends [find $module $bit] $bit
      }
    }
  }
  dict set ::indexed $module [dict create loads $loads outputs $outputs ends $ends drivers $drivers flops $flops]
}
set indexed [dict create]

# Find the chain elements that a net reaches through buffers and inverters, with their inversions
proc sinks {module net inversions} {
  set found {}
  set data [dict get $::indexed $module]
  if {[dict exists $data ends $net]} {
    lappend found [list end [dict get $data ends $net] {} $inversions]
  }
  if {[dict exists $data loads $net]} {
    foreach load [dict get $data loads $net] {
      lassign $load kind name pin inverts
      if {$kind eq "pass"} {
        lappend found {*}[sinks $module [dict get $data outputs $name] [expr {$inversions + $inverts}]]
      } else {
        lappend found [list $kind $name $pin $inversions]
      }
    }
  }
  return $found
}

# Follow a chain from a net to a scan output, counting the scan flops and inversions on the way
proc trace {module net start} {
  set key [list $module $start]
  if {[dict exists $::traced $key]} {
    return [dict get $::traced $key]
  }
  set data [dict get $::indexed $module]
  set length 0
  set inversions 0
  set blocks {}
  set seen [dict create]
  while 1 {
    set found [sinks $module $net 0]
    if {[llength $found] == 0} {
      error "$module: chain from $start stops after $length scan flops, net $net reaches no scan input or output"
    }
    if {[llength $found] > 1} {
      set names [join [lrange [lmap item $found {lindex $item 1}] 0 3] {, }]
      error "$module: chain from $start forks after $length scan flops, net $net reaches [llength $found] ($names)"
    }
    lassign [lindex $found 0] kind name pin path_inversions
    incr inversions $path_inversions
    if {$kind eq "end"} {
      set end_net [find $module $name]
      if {[dict exists $data drivers $end_net] && [llength [dict get $data drivers $end_net]] > 1} {
        error "$module: $name has [llength [dict get $data drivers $end_net]] drivers\
          ([join [lrange [dict get $data drivers $end_net] 0 3] {, }])"
      }
      set result [list $length $inversions $name $blocks]
      dict set ::traced $key $result
      return $result
    }
    if {[dict exists $seen $name]} {
      error "$module: chain from $start passes $name twice"
    }
    dict set seen $name 1
    if {$kind eq "flop"} {
      incr length
      incr inversions
      set net [dict get $data outputs $name]
      if {$net eq ""} {
        error "$module: chain from $start stops at $name, whose QN is unconnected"
      }
    } else {
      set master [lindex [dict get $::instances $module $name] 0]
      lassign [trace $master [find $master $pin] $pin] block_length block_inversions block_end
      lappend blocks "$name $pin"
      incr length $block_length
      incr inversions $block_inversions
      set block_nets [dict get $data outputs $name]
      if {![dict exists $block_nets $block_end]} {
        error "$module: $block_end of $name is unconnected"
      }
      set net [dict get $block_nets $block_end]
    }
  }
}
set traced [dict create]

# Trace each chain from its scan_in bit
index_module $top
if {![dict exists $ports $top scan_in]} {
  fail_to_run "$top has no scan_in port"
}
set total 0
set plusargs {}
set broken 0
foreach start [lreverse [expand $top scan_in]] {
  set chain [regsub {^scan_in\[?([0-9]*)\]?$} $start {\1}]
  if {$chain eq ""} {
    set chain 0
  }
  if {[catch {trace $top [find $top $start] $start} result]} {
    puts "FAIL chain $chain: $result"
    incr broken
    continue
  }
  lassign $result length inversions end blocks
  if {$end ne [string map {scan_in scan_out} $start]} {
    puts "FAIL chain $chain: $start ends at $end"
    incr broken
    continue
  }
  if {$length == 0} {
    puts "FAIL chain $chain: $start reaches $end without a scan flop"
    incr broken
    continue
  }
  set path [expr {[llength $blocks] ? " through [join $blocks {, }]" : ""}]
  puts "Chain $chain: $start to $end$path, $length scan flops, $inversions inversions"
  incr total $length
  lappend plusargs "+length$chain=$length" "+invert$chain=[expr {$inversions % 2}]"
}

if {$broken} {
  exit 1
}

# Check that every scan flop is in a chain
set flops [dict get $indexed $top flops]
puts "Scan flops in chains: $total of $flops"
if {$total != $flops} {
  puts "FAIL [expr {$flops - $total}] scan flops are in no chain"
  exit 1
}

# Hand the lengths and polarities to the bench
set channel [open $args_file w]
puts $channel [join $plusargs]
close $channel
