# Hand-off scan description
set level $::env(DESIGN_NAME)
suppress_message STA 1212

# Read the slow corner's views, the routed design and the self-contained func constraints. The registers' clocks
# are found in func mode, because in shift mode OpenSTA passes no rising edge through a clock gate whose test
# enable is held at 1, so the registers behind it would have no clock.
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(HANDOFF_BLOCK_LIB_STEM)]} {
  read_liberty $::env(HANDOFF_BLOCK_LIB_STEM)_slow.lib
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_FUNC_SDC)

# Read the chains that scripts/scan_chains.tcl traced in the netlist
set chains {}
set channel [open $::env(HANDOFF_CHAINS_LOG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Chain ([0-9]+): ([^\s,]+) to ([^\s,]+)(?: through .*)?, ([0-9]+) scan flops, ([0-9]+) inversions$} $line \
      -> chain scan_in scan_out length inversions]} {
    lappend chains [dict create chain $chain in $scan_in out $scan_out length $length inversions $inversions]
  } elseif {[regexp {^Chain } $line]} {
    error "cannot read the chain line '$line'"
  }
}
close $channel
if {![llength $chains]} {
  error "no chain in $::env(HANDOFF_CHAINS_LOG)"
}

# Find the first element of a chain: the scan flop or block that its scan input reaches through buffers and inverters
proc first_element {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master [$instance getMaster]
      if {[$master isBlock] || [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list stop $instance]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend found [list pass $instance]
      }
    }
    if {[llength $found] != 1} {
      error "$port reaches [llength $found] scan flops, blocks, buffers or inverters on net [$net getName]"
    }
    lassign [lindex $found 0] kind instance
    if {$kind eq "stop"} {
      return [string map {\\ {}} [$instance getName]]
    }
    set net [[$instance findITerm Y] getNet]
  }
}

# Give each chain the clock of its first element
set clocked [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    dict lappend clocked [get_full_name $register] [get_name $clock]
  }
}
set described {}
foreach chain $chains {
  set first [first_element [dict get $chain in]]
  if {![dict exists $clocked $first] || [llength [dict get $clocked $first]] != 1} {
    error "the first element $first of chain [dict get $chain chain] is on no clock or on several"
  }
  dict set chain clock [dict get $clocked $first]
  lappend described $chain
  puts "Chain [dict get $chain chain]: [dict get $chain length] scan flops, starting at $first on [dict get $chain clock]"
}

# List the registers on hclk, and check that its scan flops are exactly those of its chains
set hclk_registers {}
if {[llength [get_clocks -quiet hclk]]} {
  foreach register [all_registers -clock hclk -cells] {
    lappend hclk_registers [list [get_full_name $register] [get_property $register ref_name]]
  }
  set hclk_registers [lsort -index 0 $hclk_registers]
}
set hclk_scan [llength [lsearch -all -index 1 -regexp $hclk_registers {^SDF}]]
set hclk_chained 0
foreach chain $described {
  if {[dict get $chain clock] eq "hclk"} {
    incr hclk_chained [dict get $chain length]
  }
}
if {$hclk_scan != $hclk_chained} {
  error "$hclk_scan scan flops are on hclk, but its chains hold $hclk_chained"
}
puts "Registers on hclk: [llength $hclk_registers], $hclk_scan of them scan flops"

# Read the shift clocks and the ports that the shift constraints hold
set held {}
set clock_rows {}
set channel [open $::env(HANDOFF_SDC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> value port]} {
    lappend held [list $port $value]
  } elseif {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> name period port]} {
    lappend clock_rows [list $name $port [format %.3f [expr {$period / 1000.0}]]]
  }
}
close $channel
if {![llength $clock_rows] || ![llength $held]} {
  error "no clock or no held port in $::env(HANDOFF_SDC)"
}

# Write the description
proc table {columns rows} {
  set widths {}
  foreach column $columns {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  set lines [list $rule [string trimright [format $format {*}$columns]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

set title "$level scan chains"
set text [list $title [string repeat = [string length $title]] "" \
  ".. Generated by scripts/handoff_scan.tcl from the routed netlist, with the chains that scripts/scan_chains.tcl" \
  "   traced, the registers' clocks that OpenSTA finds in func mode and the shift constraints." ""]
lappend text "In shift mode these ports are held:" ""
lappend text [table {Port Value} $held] ""
lappend text "The shift clocks are:" ""
lappend text [table {Clock Port {Period (ns)}} $clock_rows] ""
set chain_rows {}
foreach chain $described {
  lappend chain_rows [list [dict get $chain chain] [dict get $chain in] [dict get $chain out] [dict get $chain length] \
    [expr {[dict get $chain inversions] % 2 ? "odd" : "even"}] [dict get $chain clock]]
}
lappend text "Each chain shifts from its scan input to its scan output, one scan flop a shift clock cycle. An odd count" \
  "of inversions means that scan_out shows each bit inverted." ""
lappend text [table {Chain {Scan in} {Scan out} {Scan flops} Inversions Clock} $chain_rows] ""
if {[llength $hclk_registers]} {
  lappend text "These [llength $hclk_registers] registers are on hclk. Their $hclk_scan scan flops (SDF cells) are the" \
    "chains on hclk, and the others are in no chain." ""
  lappend text [table {Register Cell} $hclk_registers] ""
} else {
  lappend text "No register is on hclk, because the level has no hclk." ""
}
set channel [open $::env(HANDOFF_SCAN) w]
puts -nonewline $channel [join $text "\n"]
close $channel
puts "Wrote $::env(HANDOFF_SCAN)"
