# Scan insertion
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(LEVEL_DIR)/4_pdn.odb
read_sdc $::env(FLOW_SDC_FILE)

set block [ord::get_db_block]

# Swap each DFFHQN for the SDFH of the same drive and threshold voltage
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_$suffix]
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Report the flops that stay out of the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master isSequential] && ![string match {SDFH*} [$master getName]] \
    && ![string match {ICG*} [$master getName]]} {
    puts "Not in a chain: [$inst getName] ([$master getName])"
  }
}

# Place roughly, so that the chains can follow the flops' locations
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Scan flops of one clock, by instance name
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Split flops into bands by y, then snake through each band in rows east and back west
proc snake {flops bands} {
  set by_y [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]}]]
  set count [llength $by_y]
  set result {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set band_flops [lrange $by_y $first $last]
    set middle [expr {[llength $band_flops] / 2}]
    set east [lsort -integer -index 2 [lrange $band_flops 0 [expr {$middle - 1}]]]
    set west [lsort -integer -decreasing -index 2 [lrange $band_flops $middle end]]
    lappend result [lmap item [concat $east $west] {lindex $item 0}]
  }
  return $result
}

# Move the last flop that receives data from another clock away from the chain's end
proc safe_end {chain clock} {
  set other_flops [dict create]
  foreach other [all_clocks] {
    if {[get_name $other] ne $clock} {
      foreach cell [all_registers -clock $other -cells] {
        dict set other_flops [get_full_name $cell] 1
      }
    }
  }
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    set crossing 0
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
      if {[dict exists $other_flops [get_full_name [$start instance]]]} {
        set crossing 1
      }
    }
    if {!$crossing} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
    puts "Kept off the end of a chain: [$inst getName] takes data from another clock"
  }
  error "No flop can end a chain of clock $clock"
}

# Connect SE of every scan flop to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable
  }
}

# Drive a scan output port from a net, dropping the tie cell that the RTL left on it and the buffers that
# synthesis put between that tie and the port, which would otherwise stay as a second driver of the port's name
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    set next NULL
    if {[regexp {^(BUF|HB)} $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![regexp {^TIE(LO|HI)} $master]} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    puts "Removed $master from the old driver of $port_name"
    set old $next
  }
}

# Chain flops from a start net: each flop's SI takes the previous QN, and the last QN drives the end port
proc stitch {start_net flops end_port} {
  set net $start_net
  puts "Chain to $end_port: [llength $flops] flops"
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  drive_port $end_port $net
}

# The net of an input port, made if the netlist left the port unconnected
proc port_net {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create [ord::get_db_block] $port_name]
  }
  return [$port getNet]
}

if {$::env(DESIGN_NAME) eq "xpt_partition"} {
  # Two chains of core_clk flops, south and north, each from and back to the west edge
  set chain 0
  foreach flops [snake [scan_flops core_clk] $::env(SCAN_CHAINS)] {
    stitch [port_net "scan_in\[$chain\]"] [safe_end $flops core_clk] "scan_out\[$chain\]"
    incr chain
  }
} else {
  # Chains 0 to 7 run through a partition's chain, then a band of the top's core_clk flops
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xpt_partition"} {
      lappend partitions [$inst getName]
    }
  }
  set partitions [lsort $partitions]
  set chain 0
  foreach flops [snake [scan_flops core_clk] [expr {$::env(SCAN_CHAINS) - 1}]] {
    set partition [$block findInst [lindex $partitions [expr {$chain / 2}]]]
    set part_in [$partition findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set part_out [$partition findITerm "scan_out\[[expr {$chain % 2}]\]"]
    $part_in disconnect
    $part_in connect [port_net "scan_in\[$chain\]"]
    set part_net [$part_out getNet]
    if {$part_net eq "NULL"} {
      set part_net [odb::dbNet_create $block "[$partition getName]_scan_out_$chain"]
      $part_out connect $part_net
    }
    stitch $part_net [safe_end $flops core_clk] "scan_out\[$chain\]"
    incr chain
  }

  # Chain 8 holds the hclk flops
  set flops [lindex [snake [scan_flops hclk] 1] 0]
  stitch [port_net "scan_in\[$chain\]"] [safe_end $flops hclk] "scan_out\[$chain\]"
}

write_db $::env(LEVEL_DIR)/5_scan.odb
