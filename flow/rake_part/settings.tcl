# OUTLINE
set die_width 1650.0
set die_height 1542.24
set core_margin_x 5.28
set core_margin_y 3.78
set target_utilisation 0.53

# MACROS
set symbol_buffer RM_IHPSG13_1P_1024x64_c2_bm_bist
set sample_buffer RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_end_gap 20.0
set macro_middle_gap 30.0
set macro_halo_x 15.0
set macro_halo_y 10.0
set sample_buffer_west 60.0
# Row pieces narrower than this beside the macros are dropped, so no cell lands in a sliver.
set row_min_width 20.0

# PINS
set pin_layer Metal3
set pin_length 1.0
set pin_groups {
  {rst_n}
  {samp_valid samp_frame samp_data[*]}
  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_err cfg_rdata[*]}
  {sir_valid sir_user[*] sir_signal[*] sir_interf[*]}
  {tfs_valid tfs_user[*] tfs_index[*] tfs_data[*] tfs_drop}
  {rel_valid rel_user[*]}
  {sym_valid sym_ready sym_last sym_user[*] sym_data[*]}
  {scan_en test_mode scan_in[*] scan_out[*]}
}
set pin_group_gap 8

# SCAN
set scan_chains 4
set scan_strip_height 40.0
set scan_out_buffer sg13g2_buf_2

# GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 30.0

# WIRE RC
# Nominal capacitance in pF a um, fitted to the routed partition's own extraction. Its wires lie
# sparser than the top's. Placement counts Steiner length.
set wire_layer_capacitance {Metal2 1.484E-04 Metal3 1.619E-04 Metal4 1.357E-04 Metal5 1.757E-04}
set wire_signal_capacitance 1.651E-04
set wire_clock_capacitance 1.409E-04

# ROUTING LAYERS
# Metal1 carries the cells' own pins and the rails, so signals route from Metal2.
set signal_layers {Metal2 Metal5}
# Horizontal strips of Metal5 left to the top, in the partition's own coordinates (lower and upper y,
# um). The top's only horizontal layers are Metal3 and Metal5, and it crosses the partitions between
# its west and east bands. The strips lie in the logic band, clear of the symbol buffer rows and of
# the sample buffer's grid, and are symmetric about the band's middle, so that mirrored copies give
# the same heights. The partition's signals keep out of them; its grid's vias stay in them.
set top_strip_layer Metal5
set top_strips {{420.0 460.0} {560.0 600.0} {942.24 982.24} {1082.24 1122.24}}

# PLACEMENT
set place_density 0.62
set layer_adjustment 0.3

# CLOCK TREE
set clock_layers {Metal3 Metal5}
set clock_wire_layer Metal4
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set setup_margin 0.05
set hold_margin 0.05

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_iterations 64
set antenna_rounds 3
set clock_fanout 8
set clock_split_buffer sg13g2_buf_8
set route_threads 8

# ECO
set eco_port_buffer sg13g2_buf_2
set eco_macro_pin_capacitance 0.060
set eco_slew_margin 10
set eco_cap_margin 10
set eco_max_slew 1.0
set eco_hold_margin 0.1
set eco_clock_load 90.0
set eco_clock_buffer sg13g2_buf_16
set eco_clock_slew 0.18
set eco_clock_early 0.1
set eco_clock_delay_limit 3
set eco_clock_delay_buffer sg13g2_buf_4
set eco_sram_input_slew 0.45
set eco_sram_input_buffer sg13g2_buf_4
set eco_sram_output_span 80.0
set eco_sram_output_buffer sg13g2_buf_4
set eco_clock_sink_slew 0.15
set eco_clock_sink_buffer sg13g2_buf_4
set eco_port_late 0.35
set eco_port_buffer_delay 0.15
set patch_clock_late 0.25
set patch_clock_early 0.2
# The delay counted for a register's own clock buffer, wire to it included, when a late register
# is fed from earlier up its tree (flow/rake_part/clock_balance.tcl, LATE SINKS).
set patch_pull_delay 0.3
# The widest group of registers that one such buffer serves, in um.
set patch_pull_span 40.0
# Hold uncertainty at the registers behind the patch's clock sink buffers: the SDC's 0.05 ns and 0.1 ns
# for the buffer's own wires.
set patch_sink_hold 0.15
