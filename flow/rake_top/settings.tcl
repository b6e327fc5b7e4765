# PARTITION VIEWS
# The routed partition serves by default. An early top run may take the placed one instead.
set part_database build/flow/rake_part/6_final.odb
if {[info exists ::env(PART_VIEW_SOURCE)]} {
  set part_database $::env(PART_VIEW_SOURCE)
}
set part_views build/flow/rake_part/views
set part_obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# OUTLINE
# Band depths count rows only, without the halo at the partitions. The west and east bands are far
# wider than their cells need: the partitions' pin edges and the buses between the south and north
# bands run along them. At 40 and 60 um their vertical tracks overflowed in global routing, and so
# did the south band's horizontal tracks under the register bus at 37.8 um. At 75.6 um the south
# band still overflowed by 2,280 around the APB side (runs/014), so eight rows moved to it from the
# north band, which then holds its cells at 60% at the floorplan and 75% after repair (runs/016).
set core_margin_x 10.08
set core_margin_y 7.56
set west_band 181.44
set east_band 201.6
set north_band 189.0
set south_band 105.84
set channel_width 40.0
# Macros snap to the 0.42 um grid in y, so the horizontal channel takes the largest multiple under 40 um.
set channel_height 39.9
set partition_halo_x 10.08
set partition_halo_y 7.56
set aspect_range {1.0 1.3}

# PARTITIONS
# Column, row and orientation of each copy. Every signal pin edge then faces the die's west or
# east side, and every clock pin faces the vertical channel.
set partition_master rake_part
set partition_places {
  u_part0 {0 0 R0}
  u_part1 {1 0 MY}
  u_part2 {0 1 MX}
  u_part3 {1 1 R180}
}
set partition_clock clk

# BANDS
# rake_top stands for the top's own gates, which decode the TFCI unit's release for the ports.
set band_units {
  west  {u_samp u_port0 u_port2 u_join_west}
  east  {u_merger u_port1 u_port3 u_join_east}
  north {u_tfci u_tpc rake_top}
  south {u_apb_core u_apb_slave u_reset}
}

# PINS
# Groups run in data-flow order. West and east groups are centred on the horizontal channel,
# north and south groups on the vertical channel, and the clock and reset sit at the west end.
set edge_layers {west Metal3 east Metal3 north Metal4 south Metal4}
set pin_length 1.0
# Pin pitch in tracks for each edge. The south edge's APB pins spread over about 300 um, so that
# their wires fan out into the band over more of its width.
set pin_pitch_tracks {west 3 east 3 north 3 south 6}
set pin_group_gap 10
set pin_groups {
  west   {{samp_valid samp_data[*]}}
  east   {{sym_tvalid sym_tready sym_tlast sym_tid[*] sym_tdata[*]}}
  north  {{tfci_valid tfci_user[*] tfci_data[*]} {tpc_valid tpc_user[*] tpc_bit}}
  south  {{scan_en test_mode scan_in[*] scan_out[*]} {pclk presetn psel penable pwrite paddr[*] pwdata[*] pready pslverr prdata[*]}}
  corner {{clk rst_n}}
}
set corner_offset 20.0
# The south groups centre on this x in um, or on the vertical channel when it is empty. Centred on
# the channel, the APB side and the register bus overflowed the south band's horizontal tracks by
# 2,516 in global routing, against 1,630 with the groups under u_part0 (runs/014).
set south_pin_centre 700.0

# GRID
set rail_width 0.44
set band_strap_layer TopMetal1
set band_strap_width 2.2
set band_strap_pitch 30.24
set band_strap_offset 10.0
set top_strap_layer TopMetal2
set top_strap_width 5.0
set top_strap_pitch 75.6
set top_strap_offset 20.0

# WIRE RC
# Nominal capacitance in pF a um, fitted to the routed top's own extraction. Placement counts
# Steiner length, which the routed signal nets pass by about 10%.
set wire_layer_capacitance {Metal2 1.594E-04 Metal3 1.942E-04 Metal4 1.823E-04 Metal5 1.500E-04 TopMetal1 1.188E-04}
set wire_signal_capacitance 1.935E-04
set wire_clock_capacitance 1.553E-04

# ROUTING LAYERS
# TopMetal1 is open over the partitions between their supply straps, but the global router sees
# capacity there only inside the strips, so no net is planned to cross a partition upright
# (detour_crossings in load.tcl, runs/018).
set signal_layers {Metal2 TopMetal1}
# The south band's register logic overflowed Metal3 at 0.5 and spilled onto TopMetal1 over the
# partitions, where detailed routing left shorts at their supply straps, and the vertical channel
# overflowed Metal2 at 0.65 (runs/011).
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# PLACEMENT
set place_density 0.6
set layer_adjustment 0.3

# REPAIR
set port_buffer sg13g2_buf_4
set steer_buffer sg13g2_buf_8
# Crossing nets a lane takes: the horizontal channel's Metal3 and Metal5 offer about 130 tracks
# after the adjustments, shared with the clock trunk and the channel's own repeaters, and a strip
# about 60 on Metal5 between the partition's via pads.
set lane_nets_channel 40
set lane_nets_strip 20
set setup_margin 0.05
set hold_margin 0.05
# Long nets with one load get planned repeaters after the clock tree. 700 um of Metal3 between
# sg13g2_buf_8 stages takes about 0.1 ns, far inside the slew limit.
set repeater_buffer sg13g2_buf_8
set repeater_spacing 700.0
set repeater_min_length 900.0
set reset_buffer_cell sg13g2_buf_8
set reset_spacing 500.0

# ROUTING
set antenna_cell sg13g2_antennanp
# The partitions leave four strips of Metal5 open for the top's horizontal wires. Without them the
# first pass capped global routing at five congestion iterations, made no repair after it and left
# 28,406 overflow over the partitions (runs/008). With them the global router still counts only a
# fraction of the strips' tracks and of TopMetal1 over the partitions, and 30 congestion iterations
# did not end its overflow (runs/011), so it stops after 10 and detailed routing, which sees every
# track, settles the rest.
set route_iterations 64
set route_congestion_iterations 10
# Detailed routing of the top ended near 70 violations that further iterations did not clear, and an
# antenna round repeats it (its last iterations took 10 minutes each, runs/011), so this pass makes
# none and reports the antenna violations.
set antenna_rounds 0
set route_threads 8

# PATCH
set patch_hold_margin 0.05
# Hold uncertainty in ns at the registers that capture from input ports, against the SDC's 0.05
# (flow/rake_top/patch.tcl, PORT HOLD).
set patch_port_hold 0.15
set patch_port_depth 6
set patch_antenna_rounds 4
set patch_delayed_clears {u_reset/u_core_sync u_reset/u_apb_sync u_reset/u_apb_core_sync}
set patch_delay_cell sg13g2_dlygate4sd3_1
set patch_clear_delay_cells 3
set patch_delayed_bypass {presetn}
set patch_bypass_delay_cells 2
