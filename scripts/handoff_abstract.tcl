# Top abstract
read_db $::env(HANDOFF_DB)

# Cover every layer that the top uses with one obstruction over its outline, as the partition's abstract does, so
# that the integrating chip routes nothing across it
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "Wrote $::env(HANDOFF_LEF)"
