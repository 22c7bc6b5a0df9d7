# Targets report

set started [clock seconds]
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/liberty.tcl

# Stop with status 2 when the report cannot run
proc fail_to_run {message} {
  puts "FAIL cannot run: $message"
  puts "TARGETS FAIL"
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

# Print a figure with the run that it comes from. Every value must be a finite number, or the report cannot run.
proc figure {name run text args} {
  foreach value $args {
    if {![string is double -strict $value] || $value != $value || abs($value) > 1e12} {
      fail_to_run "figure $name has the value '$value'"
    }
  }
  puts "Figure $name ($run): [format $text {*}$args]"
}

proc progress {message} {
  puts [format "\[%4d s\] %s" [expr {[clock seconds] - $::started}] $message]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne {}} {
    return $::env($name)
  }
  return $default
}

proc need_file {label path} {
  if {![file readable $path]} {
    fail_to_run "no $label at $path"
  }
  return $path
}

# Find the level's routed database, its parasitics beside it, and at the top the partition's
if {![info exists ::env(TARGETS_LEVEL)] || $::env(TARGETS_LEVEL) ni {xpt_partition muhabura_xpt}} {
  fail_to_run "TARGETS_LEVEL must be xpt_partition or muhabura_xpt"
}
set level $::env(TARGETS_LEVEL)
set database [need_file database [setting TARGETS_DB $project/build/$level/final.odb]]
set level_dir [file dirname $database]
set run [setting TARGETS_RUN "the database in $level_dir"]
set spef [need_file SPEF [setting TARGETS_SPEF $level_dir/final.spef]]
set sdc [need_file SDC [setting TARGETS_SDC $project/constraints/$level.func.sdc]]
if {$level eq "xpt_partition"} {
  set floorplan_db [need_file "floorplan database" [setting TARGETS_FLOORPLAN_DB $level_dir/2_floorplan.odb]]
} else {
  set partition_dir [setting TARGETS_PARTITION_DIR $level_dir/../xpt_partition]
  set partition_db [need_file "partition database" $partition_dir/final.odb]
  set partition_run [setting TARGETS_PARTITION_RUN "the partition in $partition_dir"]
  set partition_libs [dict create \
    slow [need_file "partition slow Liberty" $partition_dir/xpt_partition_slow.lib] \
    fast [need_file "partition fast Liberty" $partition_dir/xpt_partition_fast.lib]]
}
puts "Targets of $level in $database, $run"

# Count standard cells by threshold voltage, without fill, decap and tap cells, and macros apart
proc vt_counts {block} {
  set counts [dict create L 0 R 0 SL 0 other 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc slvt_share {counts} {
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
  if {$cells == 0} {
    fail_to_run "no standard cells to count"
  }
  return [list [expr {100.0 * [dict get $counts SL] / $cells}] $cells]
}

# Return the share of the core that cells and macros take, without fill and taps, and with the sites that the
# spacing rule adds
proc utilization {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    fail_to_run "[$block getName] has no rows"
  }
  set site [[lindex $rows 0] getSite]
  set site_area [expr {double([$site getWidth]) * [$site getHeight] / $dbu / $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  set padded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master isCore] && $signal_pins >= 5} {
      incr padded
    }
  }
  return [list [expr {100.0 * $used / $core_area}] \
    [expr {100.0 * ($used + 2 * $padded * $site_area) / $core_area}] $used $core_area $padded]
}

# Read both corners' Liberty, then the routed database
progress "Reading Liberty for SS and FF"
# Silence the kit's warnings about timing groups from output pins, thousands of lines that bury the report
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  if {[catch {liberty_files $corner} files]} {
    fail_to_run $files
  }
  if {$level ne "xpt_partition"} {
    lappend files [dict get $partition_libs $corner]
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
progress "Reading $database"
if {[catch {read_db $database} message]} {
  fail_to_run $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_to_run "the database holds no block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Vt mix
set counts [vt_counts $block]
lassign [slvt_share $counts] share cells
item slvt [expr {$share <= 28.0}] [format "%.1f%% SLVT of %d standard cells (LVT %d, RVT %d, SLVT %d, other %d),\
  fill, decap and tap cells left out, %d macros not counted, limit 28%%, %s" $share $cells [dict get $counts L] \
  [dict get $counts R] [dict get $counts SL] [dict get $counts other] [dict get $counts macros] $run]

# Compare the level's own standard cells with the specification's estimate, which counts no fill, decap or tap
set estimate [dict get {xpt_partition 26000 muhabura_xpt 15000} $level]
figure cells $run "%d standard cells of the level's own, %.2f times the specification's estimate of about %d,\
  fill, decap and tap cells left out" $cells [expr {double($cells) / $estimate}] $estimate

if {$level eq "xpt_partition"} {
  # Report the start utilization, before scan, repair and padding, and the routed figure. The floorplan check
  # holds the start figure to the flow's setting.
  progress "Reading $floorplan_db"
  set floorplan [odb::dbDatabase_create]
  if {[catch {odb::read_db $floorplan $floorplan_db} message]} {
    fail_to_run $message
  }
  lassign [utilization [[$floorplan getChip] getBlock]] start
  lassign [utilization $block] final padded_final used core_area padded
  figure utilization $run "%.1f%% at the floorplan (target 56%%), %.1f%% final (%.1f um2 of cells and macros in\
    %.1f um2 of core, fill and taps left out), %.1f%% with one site each side of the %d cells with five or more\
    signal pins" $start $final $used $core_area $padded_final $padded
} else {
  # Check the outline's aspect ratio
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  item aspect [expr {$aspect >= 1.2 && $aspect <= 1.4}] \
    [format "outline %.3f x %.3f um, aspect ratio %.3f, target 1.2 to 1.4, %s" $width $height $aspect $run]

  # Measure the channels between facing partitions, from each to its nearest neighbour above and to the east
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xpt_partition"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] < 2} {
    fail_to_run "[llength $partitions] xpt_partition instances, no channel to measure"
  }
  set widest 0.0
  set overlaps 0
  set channels 0
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach direction {north east} {
      set nearest {}
      foreach other $partitions {
        if {$other eq $inst} {
          continue
        }
        set facing [$other getBBox]
        if {$direction eq "north"} {
          set overlap [expr {min([$box xMax], [$facing xMax]) - max([$box xMin], [$facing xMin])}]
          set gap [expr {[$facing yMin] - [$box yMax]}]
          set beyond [expr {[$facing yMin] >= [$box yMin]}]
        } else {
          set overlap [expr {min([$box yMax], [$facing yMax]) - max([$box yMin], [$facing yMin])}]
          set gap [expr {[$facing xMin] - [$box xMax]}]
          set beyond [expr {[$facing xMin] >= [$box xMin]}]
        }
        if {$overlap > 0 && $beyond && ($nearest eq {} || $gap < [lindex $nearest 1])} {
          set nearest [list $other $gap]
        }
      }
      if {$nearest ne {}} {
        lassign $nearest other gap
        set gap [expr {double($gap) / $dbu}]
        incr channels
        if {$gap < 0} {
          incr overlaps
        }
        set widest [expr {max($widest, $gap)}]
        puts [format "  channel %s to %s, %s: %.3f um" [$inst getName] [$other getName] $direction $gap]
      }
    }
  }
  item channels [expr {$channels > 0 && $widest <= 10.0 && $overlaps == 0}] \
    [format "%d channels between partitions, widest %.3f um, %d overlaps, limit 10 um, %s" $channels $widest \
      $overlaps $run]

  # Report the top's utilization over its whole core, partitions and SRAMs counted as placed area, and that of its
  # own cells and SRAMs in the core left beside the partitions
  lassign [utilization $block] whole padded_whole used core_area padded
  set partition_area 0.0
  foreach inst $partitions {
    set master [$inst getMaster]
    set partition_area [expr {$partition_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set own_area [expr {$core_area - $partition_area}]
  if {$own_area <= 0} {
    fail_to_run "the partitions cover the whole core"
  }
  figure utilization $run "%.1f%% of the %.1f um2 core with the partitions and SRAMs as placed area; the top's own\
    cells and SRAMs take %.1f%% of the %.1f um2 beside the %d partitions (%.1f%% with one site each side of the\
    %d cells with five or more signal pins)" $whole $core_area \
    [expr {100.0 * ($used - $partition_area) / $own_area}] $own_area [llength $partitions] \
    [expr {100.0 * ($used - $partition_area + ($padded_whole - $whole) * $core_area / 100.0) / $own_area}] $padded

  # Count the Vt mix of the whole block, with the partition once for each copy
  progress "Reading $partition_db"
  set partition_database [odb::dbDatabase_create]
  if {[catch {odb::read_db $partition_database $partition_db} message]} {
    fail_to_run $message
  }
  set partition_counts [vt_counts [[$partition_database getChip] getBlock]]
  set copies [llength $partitions]
  set whole [dict create]
  foreach key {L R SL other} {
    dict set whole $key [expr {[dict get $counts $key] + $copies * [dict get $partition_counts $key]}]
  }
  dict set whole macros 0
  lassign [slvt_share $whole] whole_share whole_cells
  item slvt-block [expr {$whole_share <= 28.0}] \
    [format "%.1f%% SLVT of %d standard cells in the top and %d partitions, limit 28%%, %s and %s" \
      $whole_share $whole_cells $copies $run $partition_run]
  lassign [slvt_share $partition_counts] partition_share partition_cells
  figure cells-block "$run and $partition_run" "%d standard cells, %d at the top and %d in each of %d partitions,\
    against the specification's estimates of about 15,000 and 26,000 (119,000 in all); %d SRAMs at the top and %d\
    in each partition" $whole_cells $cells $partition_cells $copies [expr {[dict get $counts macros] - $copies}] \
    [dict get $partition_counts macros]
}

# Read the constraints and the routed parasitics for the clock figures
progress "Reading $sdc and $spef"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail_to_run $message
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner $spef} message]} {
    fail_to_run $message
  }
}

# Return the clock arrival of the rising edge at a register clock pin, at one corner, late or early
proc clock_arrival {pin corner side clock} {
  set arrival {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
      && $path_corner eq $corner && $path_clock eq $clock} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

# Print the figures of every clock and return how many clock and corner pairs reached a register
proc report_clock_figures {blocks} {
  sta::worst_slack_cmd max
  set measured 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks} {
        lappend pins $pin
      }
    }

    # Find the cell inputs on the clock port's net, where the tree starts, to tell the port's driving cell apart
    set roots {}
    foreach source [get_property $clock sources] {
      set connected [$source connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {$pin ne $source && [get_property $pin direction] eq "input"} {
          lappend roots $pin
        }
      }
      $connected finish
    }

    foreach {corner side label} {slow max SS fast min FF} {
      set arrivals {}
      set unclocked {}
      foreach pin $pins {
        set arrival [clock_arrival $pin $corner $side $clock_name]
        if {$arrival ne {}} {
          lappend arrivals $arrival
        } else {
          lappend unclocked [get_full_name $pin]
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      if {$unclocked ne {}} {
        fail_to_run "[llength $unclocked] of [llength $pins] $clock_name register clock pins have no arrival at\
          $label: [join [lrange $unclocked 0 4] {, }]"
      }
      incr measured
      set least [tcl::mathfunc::min {*}$arrivals]
      set most [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set root_arrivals {}
      foreach pin $roots {
        lappend root_arrivals {*}[clock_arrival $pin $corner $side $clock_name]
      }
      set root [expr {[llength $root_arrivals] ? [tcl::mathfunc::min {*}$root_arrivals] : 0.0}]
      figure "clock $clock_name at $label" $::run "insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps\
        at %d register clock pins ([dict get {max late min early} $side] arrival), of which %.1f ps before the tree's\
        first cell" $mean $least $most [expr {$most - $least}] [llength $arrivals] $root
    }
  }
  return $measured
}

# Report the late arrival at SS, which setup sees, and the early arrival at FF, which hold sees. A partition's
# timing model has register-like clock pins, which are left out, so at the top only its own registers count.
progress "Measuring clock arrival at the registers"
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

if {[catch {report_clock_figures $blocks} measured]} {
  fail_to_run $measured
}
if {$measured == 0} {
  fail_to_run "no clock reaches a register"
}

progress "Done"
if {$misses > 0} {
  puts "TARGETS FAIL: $misses items, $level"
  exit 1
}
puts "TARGETS PASS: $level"
exit 0
