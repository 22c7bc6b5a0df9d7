# Partition abstract

# Read the slow corner alone, because with several corners loaded every view gets the slow clock-to-output
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/6_place.odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
set_clock_layers

# Build a clock tree in this session only, because the view's latency would otherwise be the unbuffered clock net's
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Views
write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/xpt_partition.lef
write_timing_model -library_name xpt_partition $::env(LEVEL_DIR)/xpt_partition.lib
