# Clock gate test enable in OpenSTA

set project [file normalize [file join [file dirname [info script]] .. .. ..]]
source $project/scripts/liberty.tcl

proc fail_to_run {message} {
  puts "FAIL cannot run: $message"
  puts "ICG TEST ENABLE FAIL"
  exit 2
}

# Run a command and return what it printed
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    fail_to_run "$command stops: $message"
  }
  return $text
}

# The kit's ICG passes CLK to GCLK whenever SE or ENA is 1 (its statetable). Its Liberty gives an unconditional
# CLK to GCLK arc, rise and fall, and a fall-only arc under the condition ENA + !ENA * SE. When case analysis makes
# that condition 1, OpenSTA disables the unconditional arc, rising edge included, so the rising clock no longer
# reaches the registers behind the gate, and check_setup does not name a D pin fed from an ungated register. The
# flat timing check holds SE at 0 in shift mode for this reason. This script fails when OpenSTA does anything else,
# so that the workaround is dropped once the tool passes the edge.
#
# Expected results by state: case values, rising edge at the capture clock pin, unconditional arc disabled,
# timed setup paths to the capture D pin, check_setup's unconstrained endpoints
set expected {
  free {{}                     yes no  1 {}}
  se1  {{scan_en 1}            no  yes 0 {dout}}
  ena1 {{enable 1}             no  yes 0 {dout}}
  both {{scan_en 1 enable 1}   no  yes 0 {dout}}
  se0  {{scan_en 0}            yes no  1 {}}
}

# Read the SS Liberty and the case
set netlist [expr {[info exists ::env(ICG_CASE_NETLIST)] ? $::env(ICG_CASE_NETLIST)
  : "$project/tests/cases/icg_test_enable/case.v"}]
if {![file readable $netlist]} {
  fail_to_run "no netlist $netlist"
}
# Read only the RVT sequential cells at SS, which hold every cell of the case
puts "Reading the SS Liberty"
suppress_msg 1212
if {[catch {liberty_files slow} files]} {
  fail_to_run $files
}
set files [lsearch -all -inline $files *_SEQ_RVT_SS_*]
if {[llength $files] != 1} {
  fail_to_run "no single RVT sequential Liberty at SS"
}
foreach file $files {
  if {[catch {read_liberty $file} message]} {
    fail_to_run $message
  }
}
puts "Reading $netlist"
if {[catch {read_verilog $netlist} message] || ![link_design icg_case]} {
  fail_to_run "icg_case does not link"
}
foreach name {u_launch u_gate u_capture} {
  if {[get_cells -quiet $name] eq {}} {
    fail_to_run "no instance $name"
  }
}

# Constrain the case
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {din enable scan_en}]
set_output_delay -clock clk 100 [get_ports dout]
puts [captured {report_clock_properties}]

# Measure each state
set misses 0
dict for {state values} $expected {
  lassign $values cases want_rise want_disabled want_paths want_unconstrained
  foreach {port value} $cases {
    set_case_analysis $value [get_ports $port]
  }

  set rise [get_property [get_pins u_capture/CLK] arrival_max_rise]
  set got_rise [expr {[string is double -strict $rise] && abs($rise) < 1e6 ? "yes" : "no"}]

  set edges [captured {report_edges -from [get_pins u_gate/CLK] -to [get_pins u_gate/GCLK]}]
  if {$state eq "se1"} {
    puts -nonewline $edges
  }
  set blocks {}
  foreach line [split $edges \n] {
    if {[string match "CLK -> GCLK*" $line]} {
      lappend blocks {}
    }
    if {[llength $blocks] > 0} {
      lset blocks end "[lindex $blocks end]$line\n"
    }
  }
  set default_arcs 0
  set got_disabled no
  foreach block $blocks {
    if {![string match "*Condition:*" $block]} {
      incr default_arcs
      if {[string match "*Disabled by constant*" $block]} {
        set got_disabled yes
      }
    }
  }
  if {$default_arcs != 1} {
    puts $edges
    fail_to_run "u_gate has $default_arcs unconditional CLK to GCLK arcs, not 1"
  }

  set paths [find_timing_paths -to [get_pins u_capture/D] -path_delay max]
  set got_paths [llength $paths]
  set slack [expr {$got_paths > 0 ? [format "%.1f ps" [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]

  set setup_text [captured {check_setup -unconstrained_endpoints -verbose}]
  set got_unconstrained [lsort [regexp -all -inline -line {^  \S+$} $setup_text]]
  set got_unconstrained [lmap name $got_unconstrained {string trim $name}]

  set detail "case [expr {$cases eq {} ? {none} : $cases}]: rising edge at u_capture/CLK $got_rise\
    ([expr {$got_rise eq {yes} ? [format %.1f $rise] : {none}}]), unconditional CLK to GCLK arc disabled\
    $got_disabled, $got_paths setup paths to u_capture/D (slack $slack), unconstrained endpoints\
    [expr {$got_unconstrained eq {} ? {none} : $got_unconstrained}]"
  if {$got_rise eq $want_rise && $got_disabled eq $want_disabled && $got_paths == $want_paths
    && $got_unconstrained eq [lsort $want_unconstrained]} {
    puts "PASS $state, $detail"
  } else {
    puts "FAIL $state, $detail; expected rising edge $want_rise, arc disabled $want_disabled, $want_paths paths,\
      unconstrained [expr {$want_unconstrained eq {} ? {none} : $want_unconstrained}]"
    incr misses
  }

  foreach {port value} $cases {
    unset_case_analysis [get_ports $port]
  }
}

if {$misses > 0} {
  puts "ICG TEST ENABLE FAIL: $misses of [dict size $expected] states differ"
  exit 1
}
puts "ICG TEST ENABLE PASS: SE or ENA held at 1 drops the rising edge, SE held at 0 times the gated registers"
exit 0
