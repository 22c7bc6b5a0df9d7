# Hand-off SDC read on the hand-off netlist
suppress_msg 1212
foreach lib $::env(HANDOFF_CELL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# Read the constraints; handoff_readback.sh fails on any warning after this line
puts "Reading [file tail $::env(HANDOFF_SDC)]"
read_sdc $::env(HANDOFF_SDC)
puts "Read [file tail $::env(HANDOFF_SDC)]: [llength [all_clocks]] clocks"
