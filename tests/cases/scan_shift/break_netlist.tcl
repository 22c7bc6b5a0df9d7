# Small partition netlist with one scan fault

# Copy partition.v into the file given as the second argument with the fault named by the first
lassign $argv fault output
set channel [open [file join [file dirname [info script]] partition.v]]
set netlist [read $channel]
close $channel

# Pick the edit of each fault
switch $fault {
  stuck_enable {
    # Tie the scan enable of the second flop of chain 0 low, so that it takes D while shifting
    set pattern {(state_reg\[1\][^;]*\.SE\()scan_en}
    set replacement {\11'b0}
  }
  lost_clock {
    # Tie the clock of the last flop of chain 1 low
    set pattern {(count_reg\[2\][^;]*\.CLK\()clknet_1}
    set replacement {\11'b0}
  }
  broken_chain {
    # Cut chain 1 at the scan input of its second flop
    set pattern {(count_reg\[1\][^;]*\.SI\()q3}
    set replacement {\11'b0}
  }
  port_buffer {
    # Leave a buffered tie driving scan_out[0] beside the chain
    set pattern { assign scan_out\[0\] = q2;}
    set replacement " TIELOx1_ASAP7_75t_L tie (.L(tie_low));\n"
    append replacement " BUFx2_ASAP7_75t_L port_buffer (.A(tie_low),\n    .Y(scan_out\[0\]));\n&"
  }
  default {
    puts "break_netlist: unknown fault $fault"
    exit 2
  }
}
if {[regsub $pattern $netlist $replacement netlist] != 1} {
  puts "break_netlist: the edit of $fault matches nothing"
  exit 2
}

set channel [open $output w]
puts -nonewline $channel $netlist
close $channel
