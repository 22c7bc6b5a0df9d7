# Partition views for the top

# Read one corner alone, because with several corners loaded every view gets the slow clock-to-output
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_DIR)/final.spef

# Timing model
write_timing_model -library_name xpt_partition_$corner $::env(LEVEL_DIR)/xpt_partition_$corner.lib
puts "Wrote the $corner timing model"

# Abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/xpt_partition.lef
}
