# Power grid
read_db $::env(LEVEL_DIR)/3_tech_rules.odb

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
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
} else {
  # Rails, M5/M6 straps, M7 straps between the kept-free tracks, and the M8/M9 mesh with the pins on M9
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

  # Put M7 straps of the least width on signal tracks 1 (VDD) and 3 (VSS) of every group of four, because the
  # kept-free tracks lie at 0.016 + 0.256k um and any wider strap needs 0.072 um of spacing, which they leave no room for.
  set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  set first_edge [expr {0.064 + 0.256 * ceil(($core_x - 0.064) / 0.256)}]
  add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.096 -pitch 2.56 -offset [expr {$first_edge - $core_x}]
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Space the M6 to M7 cuts at 0.34 um because pdngen's default array breaks the V6 spacing rule.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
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

pdngen

write_db $::env(LEVEL_DIR)/4_pdn.odb
