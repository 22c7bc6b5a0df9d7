# Hand-off files from the final database: DEF, netlist, parasitics, reports and the layout picture. A session of its
# own, because write_verilog stopped with STA-0565 at the end of the routing session in run 06 and passed alone.
set started [clock seconds]
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
source $::env(PROJECT_DIR)/flow/scripts/figures.tcl
read_db $::env(LEVEL_DIR)/final.odb
source $::env(SET_RC_TCL)

write_def $::env(LEVEL_DIR)/final.def

# Netlist without the physical-only cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
puts "Leaving [llength $physical_only] physical-only masters out of the netlist"
write_verilog -remove_cells $physical_only $::env(LEVEL_DIR)/final.v

# Extract, once for both corners since the kit has one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/final.spef

# Read the extracted routes before the constraints, because the port budgets count from the register that
# at_mean_arrival finds nearest the mean clock arrival when they are read, as in the ECO stage; read them again
# after the constraints, whose port loads a session times wrongly until then. Up to run 26 this stage read the
# constraints first, on unloaded wires, so its reported slack could count from another register than signoff's.
read_spef -corner slow $::env(LEVEL_DIR)/final.spef
read_spef -corner fast $::env(LEVEL_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(LEVEL_DIR)/final.spef
read_spef -corner fast $::env(LEVEL_DIR)/final.spef

# Reports
report_paths final
report_figures final $started
report_check_types -max_slew -max_capacitance -violators > $::env(LEVEL_DIR)/final.electrical.rpt

# Picture
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LEVEL_DIR)/final.png
