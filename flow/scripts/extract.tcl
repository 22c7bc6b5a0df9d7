# Parasitics of the detailed routes for the ECO stage
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(LEVEL_DIR)/8_route.odb

# Extract, once for both corners since the kit has one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/8_route.spef
