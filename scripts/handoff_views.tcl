# Timing view of one corner
set level $::env(DESIGN_NAME)
suppress_message STA 1212

# Read one corner alone, because with several corners loaded every view gets the slow clock-to-output
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
set corner $::env(HANDOFF_CORNER)
set libs [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)]
if {[info exists ::env(HANDOFF_BLOCK_LIB_STEM)]} {
  lappend libs $::env(HANDOFF_BLOCK_LIB_STEM)_$corner.lib
}
foreach lib $libs {
  read_liberty $lib
}

# Read the routed design, its extraction and the constraints without a driving cell on the clock ports
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Timing model
write_timing_model -library_name ${level}_$corner $::env(HANDOFF_LIB)
puts "Wrote the $corner timing model $::env(HANDOFF_LIB)"
