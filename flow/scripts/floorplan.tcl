# Floorplan
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_verilog $::env(LEVEL_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC_FILE)

# Remove logic that drives nothing, as the stock floorplan step does. Unread flops (rsp_data[27] and each ANC
# rebuilder's out_tag[2] in the partition) would otherwise join the scan chains, and one on a live flop's scan input
# made signoff's RTL comparison fail to pair the fade lanes' registers.
eliminate_dead_logic

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {4 * $row_height}]

# Snap a coordinate down to a grid
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Fix a macro at a location in microns, exactly, since place_macro rounds to the rows
proc fix_macro {inst x y orientation} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# The highest y at or below y, in microns, that puts a macro's M4 pins on M4 tracks
proc pins_on_track_y {master y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M4]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set offset {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$offset eq {} && [$mterm getSigType] eq "SIGNAL" && [$box getTechLayer] eq $layer} {
          set offset [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set index [expr {int(floor((round($y * $dbu) + $offset - $origin) / double($pitch)))}]
  return [expr {($origin + $index * $pitch - $offset) / double($dbu)}]
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

if {$::env(DESIGN_NAME) eq "xpt_partition"} {
  # Size the strip from the netlist area at the start utilization
  set netlist_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set core_width [expr {floor($::env(PARTITION_WIDTH) / $site_width) * $site_width}]
  set core_height [expr {$netlist_area / ($::env(CORE_UTILIZATION) / 100.0) / $core_width}]
  set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]

  # Raise the core two rows at a time until the FIFO macros, flush with its north edge, have their pins on M4
  # tracks. Off the tracks, the detailed router found no path to the pins of the macro that stood just inside one
  # of its routing windows. The core keeps its height, because two rows more changed the placement for the worse.
  set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
  set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
  set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
  set die_width [expr {$core_width + 2 * $margin}]
  set core_bottom $margin
  while {1} {
    set core_top [expr {$core_bottom + $core_height}]
    set die_height [expr {$core_top + $margin}]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
      -core_area [list $margin $core_bottom [expr {$margin + $core_width}] $core_top] -site $::env(PLACE_SITE)
    source $::env(MAKE_TRACKS)
    set sram_y [expr {$core_top - $sram_height}]
    if {abs([pins_on_track_y $sram_master $sram_y] - $sram_y) < 0.5 / $dbu} {
      break
    }
    set core_bottom [expr {$core_bottom + 2 * $row_height}]
  }
  puts [format "Netlist area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" $netlist_area $core_width $core_height \
    [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]

  # Place the FIFO macros in a row against the north edge, pins facing west to their re-embedders
  set srams [instances_of $::env(SRAM_MASTER)]
  set index 0
  foreach sram $srams {
    incr index
    set center [expr {$margin + $core_width * $index / ([llength $srams] + 1.0)}]
    set sram_x [snap [expr {$center - $sram_width / 2}] $margin $site_width]
    fix_macro $sram $sram_x $sram_y R0
  }
} else {
  # Outline from the partition strips, the west column and the east strip
  set part_master [[ord::get_db] findMaster xpt_partition]
  set part_width [expr {double([$part_master getWidth]) / $dbu}]
  set part_height [expr {double([$part_master getHeight]) / $dbu}]
  set column_width $::env(WEST_COLUMN_WIDTH)
  set channel $::env(PARTITION_CHANNEL)
  set die_width [expr {$column_width + $part_width + $::env(EAST_STRIP_WIDTH)}]
  set die_height $::env(DIE_HEIGHT)
  set die_width [expr {ceil($die_width / $site_width) * $site_width}]
  puts [format "Outline %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site $::env(PLACE_SITE)
  source $::env(MAKE_TRACKS)

  # Stack the partitions from south to north, u_part0 at the south. Each one's origin is on a common multiple of the
  # M4 and M6 track pitches (0.192 um), so that its edge pins lie on the top's tracks. On the rows alone, u_part0's
  # origin (1.08 um) is 22.5 M4 pitches, which puts its M4 pins half a track off the top's.
  set partitions [instances_of xpt_partition]
  set part_x [snap $column_width $margin $site_width]
  set pin_grid 0.192
  set part_y [expr {ceil($margin / $pin_grid - 1e-6) * $pin_grid}]
  foreach partition $partitions {
    fix_macro $partition $part_x $part_y R0
    puts [format "%s at (%.3f, %.3f)" [$partition getName] $part_x $part_y]
    set stack_top [expr {$part_y + $part_height}]
    set part_y [expr {ceil(($stack_top + $channel) / $pin_grid - 1e-6) * $pin_grid}]
  }
  if {$stack_top > $die_height - $margin} {
    error [format "The partitions reach %.3f um, above the core's top edge at %.3f um" $stack_top \
      [expr {$die_height - $margin}]]
  }

  # Place the audio buffer macros face to face in the north of the west column
  set srams [instances_of $::env(SRAM_MASTER)]
  set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
  set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
  set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
  set sram_y [pins_on_track_y $sram_master [expr {$die_height - $margin - $sram_height}]]
  set left_x $margin
  set right_x [snap [expr {$margin + $sram_width + $::env(SRAM_LOGIC_COLUMN)}] $margin $site_width]
  fix_macro [lindex $srams 0] $left_x $sram_y MY
  fix_macro [lindex $srams 1] $right_x $sram_y R0
}

# Taps
source $::env(TAPCELL_TCL)

# Spread pins evenly over a span of an edge in microns, alternating layers, each on a track of its layer
proc spread_pins {names edge layers first last} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($last - $first) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set wanted [expr {($first + ($index + 0.5) * $step) * $dbu}]
    set along [expr {($origin + round(($wanted - $origin) / $pitch) * $pitch) / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer_name -location [list 0.15 $along] -pin_size [list 0.3 $width]
      }
      east {
        set x [expr {[$die xMax] / double($dbu) - 0.15}]
        place_pin -pin_name $name -layer $layer_name -location [list $x $along] -pin_size [list 0.3 $width]
      }
      south {
        place_pin -pin_name $name -layer $layer_name -location [list $along 0.15] -pin_size [list $width 0.3]
      }
    }
    incr index
  }
  puts "Placed [llength $names] pins on the $edge edge on [join $layers /]"
}

# Port names of a bus, from bit low to bit high
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place the pins
if {$::env(DESIGN_NAME) eq "xpt_partition"} {
  # Bring the clock in on M6 at the middle of the west edge
  set middle [expr {($core_bottom + $core_top) / 2}]
  spread_pins core_clk west M6 [expr {$middle - 0.5}] [expr {$middle + 0.5}]

  # Control, audio, switching and configuration pins on the south part of the west edge, then each input
  # stream's word, valid and tag together and in order, from stream 0 at the south
  set west [concat rst_n scan_en [bits scan_in 0 1] [bits scan_out 0 1] \
    [bits abuf_note_valid 0 1] [bits abuf_note_input 0 7] [bits abuf_note_channel 0 7] [bits abuf_note_index 0 7] \
    abuf_req_valid [bits abuf_req_addr 0 11] abuf_rsp_valid [bits abuf_rsp_data 0 38] \
    [bits sw_window 0 3] [bits sw_line 0 43] [bits cfg_source 0 15] [bits cfg_slot 0 7] [bits cfg_fade_step 0 63] \
    [bits stat_fade 0 3] [bits stat_armed 0 3] [bits stat_underflow 0 3] [bits stat_overflow 0 3]]
  for {set stream 0} {$stream < 16} {incr stream} {
    lappend west {*}[bits in_data [expr {20 * $stream}] [expr {20 * $stream + 19}]] "in_valid\[$stream\]" \
      {*}[bits in_sub [expr {2 * $stream}] [expr {2 * $stream + 1}]]
  }
  set half [expr {[llength $west] / 2}]
  spread_pins [lrange $west 0 [expr {$half - 1}]] west {M4 M6} $core_bottom [expr {$middle - 0.5}]
  spread_pins [lrange $west $half end] west {M4 M6} [expr {$middle + 0.5}] $core_top

  # Each output's word, valid and tag together on the east edge, output 0 at the south
  set east {}
  for {set stream 0} {$stream < 4} {incr stream} {
    lappend east {*}[bits out_data [expr {20 * $stream}] [expr {20 * $stream + 19}]] "out_valid\[$stream\]" \
      {*}[bits out_sub [expr {2 * $stream}] [expr {2 * $stream + 1}]]
  }
  spread_pins $east east {M4 M6} $core_bottom $core_top
} else {
  # Bring both clocks in on M7 at the south edge of the west column, off the kept-free M7 tracks
  source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
  place_pin -pin_name core_clk -layer M7 -location [list [m7_signal_track_x 30] 0.15] -pin_size {0.032 0.3}
  place_pin -pin_name hclk -layer M7 -location [list [m7_signal_track_x 40] 0.15] -pin_size {0.032 0.3}

  # Stream inputs on the west edge, each stream's bits together, stream 0 at the south
  set names {}
  for {set stream 0} {$stream < 16} {incr stream} {
    lappend names {*}[bits sdi_in_data [expr {20 * $stream}] [expr {20 * $stream + 19}]] \
      "sdi_in_valid\[$stream\]" {*}[bits sdi_in_sub [expr {2 * $stream}] [expr {2 * $stream + 1}]]
  }
  spread_pins $names west {M4 M6} $margin [expr {$die_height - $margin}]

  # Put each stream output on the east edge level with the partition pin that drives it, on the same layer, so that
  # its route crosses the east strip straight. Spread evenly (run 10), the outputs stood up to 2 um off their
  # partition pins, and the jogs in the strip left 13 routing violations at the partitions' east edge.
  set die_x [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set aligned 0
  foreach bterm [$block getBTerms] {
    if {![string match sdi_out_* [$bterm getName]]} {
      continue
    }
    set partition_pin {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "xpt_partition"} {
        set partition_pin $iterm
      }
    }
    if {$partition_pin eq {} || [[$partition_pin getInst] getOrient] ne "R0"} {
      error "[$bterm getName] is not driven by a partition placed R0"
    }
    lassign [[$partition_pin getInst] getLocation] inst_x inst_y
    set box [lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0]
    set pin_y [expr {($inst_y + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    set pin_height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list [expr {$die_x - 0.15}] $pin_y] \
      -pin_size [list 0.3 $pin_height]
    incr aligned
  }
  if {$aligned != 368} {
    error "aligned $aligned stream outputs with their partition pins, not 368"
  }
  puts "Placed $aligned stream outputs level with their partition pins"

  # Resets, test, genlock and AHB-Lite on the south edge under the west column, clear of the clock pins
  set south [concat core_rst_n hresetn test_mode scan_en [bits scan_in 0 8] [bits scan_out 0 8] \
    [bits genlock_frame 0 3] [bits genlock_line 0 3] ahb_hsel [bits ahb_haddr 0 11] [bits ahb_htrans 0 1] \
    ahb_hwrite [bits ahb_hsize 0 2] [bits ahb_hwdata 0 31] ahb_hready [bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp]
  set half [expr {[llength $south] / 2}]
  spread_pins [lrange $south 0 [expr {$half - 1}]] south M5 $margin 28
  spread_pins [lrange $south $half end] south M5 42 [expr {$::env(WEST_COLUMN_WIDTH) - $margin}]
}

write_db $::env(LEVEL_DIR)/2_floorplan.odb
