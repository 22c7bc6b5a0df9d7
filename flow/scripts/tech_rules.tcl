# Technology rules
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(LEVEL_DIR)/2_floorplan.odb
source $::env(PROJECT_DIR)/flow/scripts/rules.tcl
source $::env(SET_RC_TCL)

# Pad wide cells
pad_wide_cells

# Restrict the clock layers
set_clock_layers

# Keep M7 tracks free at the top, since partitions have no M7
if {$::env(MAX_ROUTING_LAYER) eq "M7"} {
  keep_m7_tracks_free
}

write_db $::env(LEVEL_DIR)/3_tech_rules.odb
