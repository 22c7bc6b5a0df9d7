# Kit and macro Liberty

# SRAM macros of both levels
proc macro_cells {} {
  return {fakeram7_2048x39 fakeram7_256x32}
}

# Return the Liberty files of one corner (slow for SS, fast for FF): every Vt flavor that the flow may use, then
# the SRAM macros, whose only view is typical and serves both corners
proc liberty_files {corner} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {L R SL} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib
      SIMPLE_%s_211120.lib.gz} {
      lappend files $directory/asap7sc7p5t_[format $group ${vt}VT_${process}_nldm]
    }
  }
  foreach cell [macro_cells] {
    lappend files $directory/$cell.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      error "no Liberty file $file"
    }
  }
  return $files
}
