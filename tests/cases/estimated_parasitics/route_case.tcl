# Global routes of a small case

set project [file normalize [file join [file dirname [info script]] ../../..]]
source $project/scripts/liberty.tcl
foreach file [liberty_files slow] {
  read_liberty $file
}
read_db $::env(CASE_DB)

# Route globally and keep the routes in the database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7
global_route
write_db $::env(CASE_DIR)/groute.odb

# Take the routes off one net with two or more pins
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    $net clearGuides
    puts "Cleared the global route of [$net getName]"
    break
  }
}
write_db $::env(CASE_DIR)/groute_one_net.odb
