read_db $::env(HANDOFF_DB)

# Every layer that the top uses is closed over the whole outline: nothing is routed over the die,
# and the exact shapes would only grow the file.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "top_abstract: $::env(HANDOFF_LEF)"
