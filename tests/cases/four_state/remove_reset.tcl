# RTL with one flop left without reset

# Copy the RTL folder given as the second argument into the third, with the fault named by the first
lassign $argv fault source output
file mkdir $output
foreach file [glob -directory $source *.sv] {
  file copy -force $file $output
}

# Pick the flop whose reset is removed
switch $fault {
  waiting {
    # The wait for the first sub-stream 0 word after a commit, which reaches stat_armed and SWITCHING
    set module switch_control
    set pattern {\n\s*waiting <= 1'b0;}
  }
  out_valid {
    # The output register's valid bit, which then keeps its value through a core reset
    set module output_pipeline
    set pattern {\n\s*out_valid <= 1'b0;}
  }
  default {
    puts "remove_reset: unknown fault $fault"
    exit 2
  }
}
set path [file join $output $module.sv]
set channel [open $path]
set text [read $channel]
close $channel
if {[regsub $pattern $text {} text] != 1} {
  puts "remove_reset: the reset of $fault is not found in $module"
  exit 2
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
