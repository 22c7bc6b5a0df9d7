# Scan chain order after the clock tree

# The scan flop whose QN reaches an SI net through buffers, or NULL where the chain starts at a port or a partition
proc scan_source_flop {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  error "No end to the buffers before [$net getName]"
}

# Chains as lists of scan flops from their first to their last, each with the net that feeds the first SI
proc scan_chains {} {
  set next [dict create]
  set has_source [dict create]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops $inst
    set source [scan_source_flop [[$inst findITerm SI] getNet]]
    if {$source ne "NULL"} {
      if {[dict exists $next [$source getName]]} {
        error "[$source getName] feeds two scan inputs"
      }
      dict set next [$source getName] $inst
      dict set has_source [$inst getName] 1
    }
  }
  set chains {}
  set chained 0
  foreach inst $flops {
    if {[dict exists $has_source [$inst getName]]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    lappend chains $chain
    incr chained [llength $chain]
  }
  if {$chained != [llength $flops]} {
    error "Traced $chained of [llength $flops] scan flops into chains"
  }
  return $chains
}

# Reorder each chain so that the flops of one clock leaf net follow each other, since the shift path between two
# flops of one leaf sees almost no clock skew. Leaves follow in the order of their flops' mean position in the chain,
# which keeps the chain's route along the placement's snake. The first and last flops stay in place, because the
# last was chosen to take no data from another clock.
proc order_scan_chains {} {
  set block [ord::get_db_block]
  set moved 0
  set total_leaves 0
  foreach chain [scan_chains] {
    if {[llength $chain] < 4} {
      continue
    }
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set middle [lrange $chain 1 end-1]
    set positions [dict create]
    set index 0
    foreach inst $middle {
      dict lappend positions [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
      incr index
    }
    set leaves {}
    dict for {leaf members} $positions {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
      lappend leaves [list $mean [lmap member $members {lindex $member 1}]]
    }
    incr total_leaves [llength $leaves]
    set order [list $first]
    foreach leaf [lsort -real -index 0 $leaves] {
      lappend order {*}[lindex $leaf 1]
    }
    lappend order $last

    # Connect each SI after the first to the QN net of the flop before it
    for {set index 1} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      set previous [lindex $order [expr {$index - 1}]]
      set si [$inst findITerm SI]
      set source_net [[$previous findITerm QN] getNet]
      if {[scan_source_flop [$si getNet]] ne $previous} {
        $si disconnect
        $si connect $source_net
        incr moved
      }
    }
  }

  # Remove buffers that drive nothing now that their scan inputs have gone
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [$output getSigType] ne "CLOCK"} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  puts "Scan order: $total_leaves clock leaves, $moved scan inputs moved, $removed unloaded buffers removed"
}
