# Power grid
read_db $::env(LEVEL_DIR)/3_tech_rules.odb
source $::env(PROJECT_DIR)/flow/scripts/rules.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$::env(DESIGN_NAME) eq "xpt_partition"} {
  # Rails and M5/M6 straps, with the block's supply pins on M6
  # The M5 straps stand 4.05 um apart. At 5.4 um the worst drop was 0.517%, at a clock buffer on the rails
  # between two straps, against the partition's 0.5% share (run 04). At 2.7 um the via stacks from M2 to M5 took so
  # many M3 and M4 tracks that clock leaves and long nets detoured around the macros on M2 to M4 (run 06: clock
  # slew 150 ps, signal slew 0.52 ns, setup -36.5 ps after detailed routing).
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.05 -offset 0.3
  # Lay the M6 pairs at 5.13 um, nine global-route rows of 0.57 um, so that every pair takes the same place in its
  # rows. At 5.4 um the pairs drifted through the rows, and where a pair filled a whole row the global router sent
  # clock trunks down to M2 to M4 (run 14: guides over 1.2 um on 10 trunk nets; 3 nets at 5.13 um).
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.13 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
} else {
  # Rails, M5/M6 straps, M7 straps between the kept-free tracks, and the M8/M9 mesh with the pins on M9
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  # Lay the M6 pairs at 5.13 um, nine global-route rows, as in the partition
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.13 -offset 0.513

  # Put M7 straps of the least width on signal tracks 1 (VSS) and 3 (VDD) of every group of four, because the
  # kept-free tracks (track 0) leave no room for a wider pair. pdngen starts the pair with the ground strap and
  # measures the offset to its centre. It drops a strap at the least spacing from an obstruction without a message
  # (run 10 kept 5 VSS straps of 86), so the kept-free tracks' obstructions are lifted while it runs.
  set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  set track1 [expr {0.016 + 0.064 + 0.256 * ceil(($core_x - 0.016 - 0.064) / 0.256)}]
  add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.096 -pitch 2.56 -offset [expr {$track1 - $core_x}]
  # Lay the M8/M9 mesh at 5.2 um, with 1.6 um straps (M8 may be at most 2 um wide). On run 10's routed top with the M7
  # straps mended, a 20 um mesh dropped 5.24% on VDD and 4.63% on VSS, and this one 2.14% and 1.90%.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Space the M6 to M7 cuts at 0.34 um because pdngen's default array breaks the V6 spacing rule.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  # Take 20 cuts across the 1.6 um M8 strap, which pdngen centres, because 21 leave 4 nm of M7 beyond the end cut
  # where a strap ends at the last M8 strap, against 11 nm (V7.M7.EN.1, run 19).
  add_pdn_connect -grid core -layers {M7 M8} -max_rows 20
  # Space the M8 to M9 cuts at 0.114 um because the default array breaks the V8 spacing rule.
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions, joined from the M7 straps to their M6 supply pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells xpt_partition
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAMs, joined from the M5 straps to their M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) -halo {2 2 2 2} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid srams -layers {M4 M5}

if {$::env(DESIGN_NAME) eq "xpt_partition"} {
  pdngen
  add_macro_edge_straps $::env(SRAM_MASTER)
  source $::env(PROJECT_DIR)/flow/scripts/halo_straps.tcl
  add_halo_row_straps $::env(SRAM_MASTER)
} else {
  set kept_free [lift_m7_obstructions]
  pdngen
  restore_m7_obstructions $kept_free
  check_m7_straps
}

write_db $::env(LEVEL_DIR)/4_pdn.odb
