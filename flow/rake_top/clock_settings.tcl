# SCAN
# Chains 0 to 3 pass through the partitions in the RTL. The top stitches its own flops into
# chain 4 on clk and chain 5 on pclk. Strips of 20 um keep the links short in the north band,
# where most flops lie (95 mm for chain 4, against 123 mm with 40 um strips).
set scan_chains {4 clk 5 pclk}
set scan_strip_width 20.0

# CLOCK TREE
# Trunk, branches and arms are buffered by hand, at most clock_trunk_spacing apart. Below them the
# tree builder serves the bands, and Liberty's fanout limit of 8 binds its leaves.
set clock_layers {Metal3 Metal5}
set clock_wire_layer Metal4
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 800.0
set cts_cluster_size 8
set cts_cluster_diameter 60
# The bands are long and thin, and 100 um between the tree builder's buffers left the north
# band's registers too late to balance.
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
# Leaf nets wider than this are split. The tree builder's own clusters exceed its diameter a
# little, and 60 um split most of them.
set clock_leaf_span 200.0
# Each band's loads split into segments of at most this length along the band, each with its own
# roots at its centre, fed by trunk buffers from the band's middle (flow/rake_top/cts.tcl, ARMS).
set clock_band_segment 900.0

# BALANCE
# A new pad chain counts clock_pad_delay for each buffer at the slow corner, and later passes
# measure the chain instead.
set clock_pad_buffer sg13g2_buf_2
set clock_pad_delay 0.1
set clock_balance_passes 5

# Register insertion behind a partition's clk pin in ns (min, mean, max), as late arrivals in the
# routed rake_part with its SPEF and an edge of clock_pin_edge at the pin, one corner a session. The
# SRAMs count. flow/rake_top/part_insertion.tcl writes them beside the partition's views.
set clock_pin_edge 0.08
set part_insertion {}
foreach corner {slow fast} {
  set file $part_views/rake_part_insertion_$corner.txt
  if {[file exists $file]} {
    set channel [open $file]
    dict set part_insertion $corner [string trim [read $channel]]
    close $channel
  }
}
