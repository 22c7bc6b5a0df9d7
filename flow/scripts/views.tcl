# Partition timing views for the top

# Read one corner alone, because with several corners loaded every view gets the slow clock-to-output
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Early views from the global routes let the top start before the partition is routed; the final views come from
# the routed database and its extraction
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "early"} {
  read_db $::env(LEVEL_DIR)/8_global_route.odb
  set view $::env(LEVEL_DIR)/xpt_partition_early_$corner.lib
} else {
  read_db $::env(LEVEL_DIR)/final.odb
  set view $::env(LEVEL_DIR)/xpt_partition_$corner.lib
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "early"} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing
} else {
  read_spef $::env(LEVEL_DIR)/final.spef
}

# Timing model
write_timing_model -library_name [file rootname [file tail $view]] $view
puts "Wrote the $corner timing model $view"
