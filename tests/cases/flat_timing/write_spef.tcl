# Parasitics for the small case

# Write SPEF_FILE for module SPEF_MODULE of the case netlists, one star of wire per net. With SPEF_DROP_NET set,
# that net is left out, as in an extraction that missed it. SPEF_TOP_NETLIST and SPEF_PARTITION_NETLIST name other
# netlists of the case, and SPEF_SLOW_NET ('net kohm fF') gives one net a slow wire: that capacitance at its middle
# node and that resistance to every pin.
source [file join [file dirname [info script]] .. .. .. scripts liberty.tcl]
foreach file [liberty_files slow] {
  read_liberty $file
}
set here [file dirname [info script]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne {} ? $::env($name) : $default}]
}
read_verilog [setting SPEF_PARTITION_NETLIST $here/partition.v]
read_verilog [setting SPEF_TOP_NETLIST $here/top.v]
link_design $::env(SPEF_MODULE)
set drop [setting SPEF_DROP_NET {}]
lassign [setting SPEF_SLOW_NET {{} 0.02 0.5}] slow_net slow_kohm slow_ff
if {$slow_net ne {} && [get_nets -quiet $slow_net] eq {}} {
  error "SPEF_SLOW_NET names $slow_net, which is no net of $::env(SPEF_MODULE)"
}

# Name a pin as SPEF does, instance and pin joined by a colon
proc node_name {pin} {
  return "[get_full_name [get_cells -of_objects $pin]]:[get_property $pin lib_pin_name]"
}

set lines {
  {*SPEF "IEEE 1481-1998"} {*DESIGN "case"} {*DATE "0"} {*VENDOR "case"} {*PROGRAM "write_spef.tcl"}
  {*VERSION "1"} {*DESIGN_FLOW "NETLIST_TYPE_VERILOG"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER [ ]}
  {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 KOHM} {*L_UNIT 1 UH} {} {*PORTS}
}
foreach port [get_ports *] {
  lappend lines "[get_full_name $port] [dict get {input I output O} [get_property $port direction]]"
}

# Give each net a middle node with 0.5 fF and 20 ohm to every pin, which has 0.2 fF
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {$name eq $drop} {
    puts "Leaving out net $name"
    continue
  }
  set ends {}
  foreach port [get_ports -quiet -of_objects $net] {
    lappend ends [list *P [get_full_name $port] [dict get {input I output O} [get_property $port direction]]]
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend ends [list *I [node_name $pin] [dict get {input I output O} [get_property $pin direction]]]
  }
  set connections {}
  lassign [expr {$name eq $slow_net ? [list $slow_kohm $slow_ff] : {0.02 0.5}}] kohm middle_ff
  set caps [list "1 $name:1 $middle_ff"]
  set resistors {}
  set index 1
  foreach end $ends {
    lassign $end kind node direction
    lappend connections "$kind $node $direction"
    incr index
    lappend caps "$index $node 0.2"
    lappend resistors "[expr {$index - 1}] $name:1 $node $kohm"
  }
  lappend lines {} "*D_NET $name [expr {$middle_ff + 0.2 * [llength $ends]}]" *CONN {*}$connections *CAP {*}$caps \
    *RES {*}$resistors *END
}

set channel [open $::env(SPEF_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "Wrote $::env(SPEF_FILE)"
