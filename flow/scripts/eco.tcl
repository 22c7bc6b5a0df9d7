# ECO on the routed database: extract the detailed routes, repair what they broke, route the changed nets, fill
set started [clock seconds]
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
source $::env(PROJECT_DIR)/flow/scripts/figures.tcl
read_db $::env(LEVEL_DIR)/8_route.odb
source $::env(SET_RC_TCL)

# Read the extracted routes before the constraints, because the port budgets count from the register that
# at_mean_arrival finds nearest the mean clock arrival when they are read. Read before the parasitics, it took in
# run 21 a register behind a clock gate that stood 28 ps after the slow corner's mean on the extracted routes, so
# the stage saw 28 ps more setup at every output than signoff (+20.9 ps against -7.5 ps at abuf_req_addr[5]).
# The routes are read again after the constraints, whose port loads a session times wrongly until then.
read_spef -corner slow $::env(LEVEL_DIR)/8_route.spef
read_spef -corner fast $::env(LEVEL_DIR)/8_route.spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Technology rules held in this session
source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
pad_wide_cells
set_clock_layers
set_dont_use [string map {SDF* SDFL*} $::env(DONT_USE_CELLS)]

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
set_layer_adjustments

set block [ord::get_db_block]

# The route stage leaves no fill; take any away so that legalization can use the rows
remove_fillers

# Parasitics of the detailed routes, extracted by the route stage in a session of its own, because extraction drops
# the router's patches from the database in memory and the detailed router would then have to mend them all
read_spef -corner slow $::env(LEVEL_DIR)/8_route.spef
read_spef -corner fast $::env(LEVEL_DIR)/8_route.spef

# Hold uncertainty at the partitions' clock pins
source $::env(PROJECT_DIR)/flow/scripts/partition_hold.tcl
raise_partition_hold_uncertainty

# Register and macro clock pins whose slew at the slow corner is over 55 ps. Signoff holds clock pins to 60 ps at TT,
# a corner that this session does not load, and the slow corner's slew is the larger (36.5 ps against 32.6 ps at the
# worst pin of run 29's partition). In run 28 a clock leaf net of the top gave three pins 87.1 ps at TT, which
# Liberty's own limits let pass.
set clock_slew_limit 55

proc clock_slew_violators {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    sta::with_output_to_variable text [list report_slews -scenes slow $pin]
    if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
      error "no slew read for [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) > $::clock_slew_limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Misses that the ECO repairs: setup at the slow corner and hold at the fast one, against the ECO's margins, and
# slew and capacitance at the slow corner
proc eco_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set clock_slews [llength [clock_slew_violators]]
  puts [format "ECO misses: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d clock pins over %s ps" \
    $setup $hold $slews $caps $clock_slews $::clock_slew_limit]
  return [expr {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || $slews > 0 || $caps > 0
    || $clock_slews > 0}]
}

# Drive strength in an ASAP7 cell name: x1, x1p5, xp5 (0.5), x4f (4)
proc drive_of {name} {
  if {[regexp {x(p?)(\d+)(p(\d+))?f?_ASAP7} $name -> point whole - frac]} {
    if {$point eq "p"} {
      return [expr {double("0.$whole")}]
    }
    if {$frac ne ""} {
      return [expr {double("$whole.$frac")}]
    }
    return [expr {double($whole)}]
  }
  return 0
}

# The next stronger cell of the same function and Vt that the flow may use, or "" where there is none
proc stronger_master {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.*?)x(p?\d+(p\d+)?f?)_ASAP7_75t_(\w+)$} $name -> prefix - - vt]} {
    return ""
  }
  set drive [drive_of $name]
  set best {}
  set best_drive 1e9
  foreach candidate [get_lib_cells */${prefix}x*_ASAP7_75t_$vt] {
    set candidate_name [get_name $candidate]
    if {![regexp "^${prefix}x(\\d+(p\\d+)?f?)_ASAP7_75t_$vt\$" $candidate_name]
      || [regexp {x1p|xp} $candidate_name]} {
      continue
    }
    set candidate_drive [drive_of $candidate_name]
    if {$candidate_drive > $drive && $candidate_drive < $best_drive} {
      set best $candidate_name
      set best_drive $candidate_drive
    }
  }
  return $best
}

# Pins over their slew limit in the timer's report, which must list as many as the timer counts
proc slew_violators {} {
  set report $::env(LEVEL_DIR)/9_eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set pins {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  set pins [lsort -unique $pins]
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "read [llength $pins] pins from $report, where the timer counts [sta::max_slew_violation_count] slew violations"
  }
  return $pins
}

# Upsize the drivers of the nets whose loads are over the slew limit on the extracted routes. repair_design does not
# read the extracted routes here (EST-0027: it falls back on wire-load models), and on run 07's routed database it
# found 19 of the 46 pins over the limit. Three rounds of this upsizing took the 46 to 17 in a probe on that database,
# timed on the same extraction; the rest sit on long nets whose own resistance dominates.
proc upsize_slew_drivers {pin_names} {
  set drivers {}
  foreach pin_name $pin_names {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
      lappend drivers [get_name [get_cells -of_objects $driver]]
    }
  }
  set resized 0
  foreach inst_name [lsort -unique $drivers] {
    set cell [get_cells $inst_name]
    set master [stronger_master [get_lib_cells -of_objects $cell]]
    if {$master ne ""} {
      replace_cell $cell $master
      incr resized
    }
  }
  return $resized
}

# Each signal pin of an instance with the net on it
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}

# Each instance's master, location and orientation, and the nets on its signal pins
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [pin_nets $inst]]
  }
  return $snapshot
}

report_paths 9_eco_before
report_figures 9_eco_before $started

# One round, since the next would need parasitics extracted from this round's routes. ECO_ROUNDS = 0 leaves the
# routed database as it is, apart from fill, for a first signoff run while the ECO is still to come.
set rounds 0
set rounds_allowed [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
if {$rounds_allowed > 0 && [eco_misses]} {
  incr rounds
  set before [placement_snapshot]

  global_route -start_incremental
  for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
    set resized [upsize_slew_drivers [slew_violators]]
    puts "ECO: upsizing round $round resized $resized drivers, [sta::max_slew_violation_count] slew violations left"
  }

  # Upsize the drivers of clock leaf nets over the clock slew limit before the timing repair, which then sees the
  # new clock arrivals
  for {set round 1} {$round <= 3 && [llength [clock_slew_violators]] > 0} {incr round} {
    set resized [upsize_slew_drivers [clock_slew_violators]]
    puts "ECO: clock upsizing round $round resized $resized drivers, [llength [clock_slew_violators]] clock pins left"
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  # Swap no pins: the extracted parasitics name each net's pins, so after a swap both nets are timed on the wires of
  # the other pin. On run 29's partition two swaps took the estimate from -11.1 to +13.7 ps, and the extracted routes
  # after the round read -7.1 ps.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
  repair_hold $::env(ECO_HOLD_MARGIN)

  # Legalize the new and resized cells only: every cell that kept its master stays where it is
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net on a new, moved, resized or removed cell, so that the router routes them again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient pins
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]
        && $pins eq [pin_nets $inst]} {
        continue
      }
      # A pin swap moves a net to another pin of the same cell, so the nets that it had before lose their wires too
      foreach {- net_name} $pins {
        dict set touched $net_name 1
      }
    }
    foreach {- net_name} [pin_nets $inst] {
      dict set touched $net_name 1
    }
  }
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach {- net_name} [lindex $record 3] {
        dict set touched $net_name 1
      }
    }
  }
  set destroyed 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: [dict size $touched] nets touched, $destroyed routed nets to route again"

  global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/9_eco_congestion.rpt
  # At most 16 passes: in run 07 the route stage's router held the same 3 violations from its 15th pass to at least
  # its 24th, each pass costing 2 to 4 minutes, so passes beyond that mend nothing that signoff's DRC would not show.
  # The violations are written after every pass, to show where a restart's first passes spend their time.
  # The router can stop on a pin without an access point (DRT-1231), on a net that the ECO did not touch (run 11).
  # That net then loses its wires too, and the router starts again, three times at most.
  # Hold the M1 and M2 spacing of the clock tree's non-default rules at the layers' own while the ECO routes. A new
  # router session reads the tapered pin vias and patches of those clock nets with the rule's double spacing, and
  # starts from a few hundred false M1 and M2 spacing violations that the route stage's own session never saw
  # (261 on run 11's routed database, with no edit). Clock wiring above the leaves is on the clock layers, so only
  # the tapered pin access is affected.
  set ndr_spacing {}
  foreach rule [$block getNonDefaultRules] {
    foreach layer_name {M1 M2} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        lappend ndr_spacing $layer_rule [$layer_rule getSpacing]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
  puts "ECO: M1 and M2 spacing of [llength [$block getNonDefaultRules]] non-default rules held at the layers' own"

  for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(LEVEL_DIR)/9_eco_route_$attempt.log
    set route [list detailed_route -output_drc $::env(LEVEL_DIR)/9_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 16 \
      -verbose 1]
    if {![catch {tee -file $route_log $route} message]} {
      break
    }
    set channel [open $route_log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt == 3 || [llength $pins] == 0} {
      error "ECO: detailed routing stopped: $message"
    }
    foreach {- pin_name} $pins {
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set term_name [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
        error "ECO: no pin $pin_name for DRT-1231"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: routing attempt $attempt stopped at $pin_name; net [$net getName] is routed again"
    }
  }

  # Restore the rules' spacing
  foreach {layer_rule spacing} $ndr_spacing {
    $layer_rule setSpacing $spacing
  }
}

# Count the router's violations only after an ECO round, since the router has not run in this session otherwise
set drc_count -1
if {$rounds > 0} {
  set drc_count [drt::detailed_route_num_drvs]
}

# Antennas on the final routes
check_antennas -report_file $::env(LEVEL_DIR)/9_eco_antennas.rpt
set antenna_count [ant::antenna_violation_count]

# Fill every row, with no decap cells, which can break spacing to the wires already routed
filler_placement $::env(FILL_MASTERS)
check_placement -verbose
global_connect

# Rename each net that has an instance's name, because Verilog keeps nets and instances in one name space. In run
# 19's top a partition clock delay buffer got the name of another one's output net, and the netlist written from the
# database could not be read back.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set suffix 0
  while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
    incr suffix
  }
  $net rename ${name}_net$suffix
  puts "ECO: net $name renamed ${name}_net$suffix, because an instance has its name"
}

write_db $::env(LEVEL_DIR)/final.odb

# Reports on the ECO's routes, extracted after saving
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(LEVEL_DIR)/9_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_paths 9_eco
report_figures 9_eco $started
set channel [open $::env(LEVEL_DIR)/9_eco.figures.rpt a]
puts $channel "ECO rounds $rounds"
if {$rounds > 0} {
  puts $channel "router violations $drc_count"
}
puts $channel "antenna violations $antenna_count"
close $channel
eco_misses
