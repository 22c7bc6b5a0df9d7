# Clock tree
set started [clock seconds]
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
source $::env(PROJECT_DIR)/flow/scripts/figures.tcl
read_db $::env(LEVEL_DIR)/6_place.odb
read_sdc $::env(LAYOUT_SDC_FILE)
source $::env(SET_RC_TCL)

# Technology rules held in this session
source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
pad_wide_cells
set_clock_layers
set_dont_use [string map {SDF* SDFL*} $::env(DONT_USE_CELLS)]

set block [ord::get_db_block]

# Buffer the scan enable, which placement left alone because the functional constraints hold it constant
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)

# Take the SRAMs' clock pins off their nets, so that the tree builder gives them no macro tree of their own
set sram_clocks {}
foreach cell [get_cells -hierarchical -filter "is_memory==1"] {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set port [lindex [[$iterm getNet] getBTerms] 0]
    lappend sram_clocks [list $iterm [$port getName]]
    $iterm disconnect
  }
}
puts "Took [llength $sram_clocks] SRAM clock pins off the clock nets"

# Build the tree
set ndr full
if {[info exists ::env(CTS_APPLY_NDR)]} {
  set ndr $::env(CTS_APPLY_NDR)
}
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -sink_clustering_enable \
  -repair_clock_nets -apply_ndr $ndr

# Leaf buffers of the ungated tree below a clock port, those whose output reaches a flip-flop's clock pin
proc leaf_buffers {port_name} {
  set pending [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  set leaves {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        # Skip the tree builder's dummy loads, whose outputs are left open
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set driver [[$net getFirstOutput] getInst]
        if {$driver ni $leaves} {
          lappend leaves $driver
        }
      }
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on a buffer beside the leaf buffer nearest to it, fed from that leaf's own input net, so
# that the SRAM is clocked with the registers around it. The buffer is the root's, because the SRAM's clock pin
# alone loads it with 25 fF.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach sram_clock $sram_clocks {
  lassign $sram_clock iterm port_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set best_distance {}
  foreach leaf [leaf_buffers $port_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  set parent_net [[$nearest findITerm A] getNet]
  $iterm connect $parent_net
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins [list $pin_name] \
    -location [list [expr {($pin_x - 2 * $dbu) / double($dbu)}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "Hung %s on %s, %.1f um from its clock pin" $pin_name [$nearest getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Split each clock leaf net whose registers spread over more than CTS_LEAF_SPAN um in x or y at the widest gap
# between them: the group farther from its driver gets a buffer of its own among them. The tree builder gives a gated
# clock of a few registers one leaf buffer however far apart they stand (run 07: 46 um, 142 ps of clock slew at TT).
if {[info exists ::env(CTS_LEAF_SPAN)]} {
  set span [expr {round($::env(CTS_LEAF_SPAN) * $dbu)}]
  set split 0
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      lappend clock_nets $net
    }
  }
  foreach net $clock_nets {
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } elseif {![string match BUF* [$master getName]] || [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
        # Only the tree builder's dummy loads, whose outputs are open, may share a leaf with registers
        set leaf 0
      }
    }
    if {!$leaf || [llength $registers] < 2} {
      continue
    }
    set xs [lmap register $registers {lindex $register 0}]
    set ys [lmap register $registers {lindex $register 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span} {
      continue
    }
    # Cut the registers at the widest gap along the longer side
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $registers]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set far {}
    set far_distance -1
    foreach group [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
      set centre_x [expr {[tcl::mathop::+ {*}[lmap register $group {lindex $register 0}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap register $group {lindex $register 1}]] / [llength $group]}]
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      if {$distance > $far_distance} {
        set far $group
        set far_distance $distance
        set location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
      }
    }
    insert_buffer -buffer_cell $::env(CTS_LEAF_SPLIT_BUF) -load_pins [lmap register $far {lindex $register 2}] \
      -location $location -buffer_name clock_split_buffer -net_name clock_split_net
    incr split
  }
  puts "Split $split clock leaf nets whose registers spread over more than $::env(CTS_LEAF_SPAN) um"
}

# Legalize the tree
detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by clock leaf. On the partition's tree, 2,282 of 4,748 scan inputs were within the hold
# margin in location order and 273 in leaf order.
source $::env(PROJECT_DIR)/flow/scripts/scan_order.tcl
order_scan_chains
estimate_parasitics -placement

# Mean insertion delay of a hardened partition's registers at the slow corner, from its timing view: the mean of the
# clock pin's min_clock_tree_path and max_clock_tree_path rise values
proc partition_insertion {library_file} {
  set channel [open $library_file]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no $type rise value in $library_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Delay each partition's clock pin until its registers meet the top's registers at the slow corner. The tree builder
# balances the top's registers against the partition's latest register (max_clock_tree_path), which left them about
# 70 ps after the partitions' registers on average (544 ps against 227 + 245 ps).
# Only the registers of the partitions' own clock count: with the hclk registers (about 330 ps) in the mean, the
# target came out 45 ps early (run 09: 545 ps read here against 590 ps for core_clk after repair).
set partitions [get_cells -filter "ref_name==xpt_partition"]
if {[llength $partitions] > 0} {
  set insertion [partition_insertion $::env(PARTITION_SLOW_LIB)]
  set partition_clocks [get_name [get_property [get_pins [get_full_name [lindex $partitions 0]]/core_clk] clocks]]
  if {[llength $partition_clocks] != 1} {
    error "the partitions' clock pin carries [llength $partition_clocks] clocks ($partition_clocks), not one"
  }
  set arrivals {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "xpt_partition"
      && [lsearch -exact [get_name [get_property $pin clocks]] $partition_clocks] >= 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $insertion}]
  puts [format "Mean %s arrival at %d top registers %.1f ps, partition insertion delay %.1f ps, partition clock pin target %.1f ps" \
    $partition_clocks [llength $arrivals] $mean $insertion $target]
  foreach partition $partitions {
    set pin_name [get_full_name $partition]/core_clk
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set added 0
    while {[get_property [get_pins $pin_name] arrival_max_rise] < $target - 5 && $added < 20} {
      insert_buffer -buffer_cell $::env(PARTITION_CLOCK_DELAY_CELL) -load_pins [list $pin_name] \
        -location [list [expr {($pin_x - 3 * $dbu) / double($dbu)}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name partition_clock_delay -net_name partition_clock_delayed
      [[sta::sta_to_db_pin [get_pins $pin_name]] getNet] setSigType CLOCK
      incr added
      estimate_parasitics -placement
    }
    puts [format "Delayed %s by %d buffers to %.1f ps" $pin_name $added [get_property [get_pins $pin_name] arrival_max_rise]]
  }
  detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
  estimate_parasitics -placement
}
report_clock_skew -setup -scenes slow -digits 1
report_clock_latency -scenes slow -digits 1

# Source the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/scripts/partition_hold.tcl
raise_partition_hold_uncertainty
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_hold $::env(HOLD_SLACK_MARGIN)

# Legalize
detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_paths 7_cts
report_figures 7_cts $started

write_db $::env(LEVEL_DIR)/7_cts.odb

# Picture
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LEVEL_DIR)/7_cts.png
