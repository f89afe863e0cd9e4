# ---------------------------------------------------------------
# settings.tcl : top sizes, layers and targets
# ---------------------------------------------------------------

set sram_masters  {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_masters {hpe_part}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
# The partition's outline is read from its abstract, and its strap
# positions from its own settings, read in an interpreter of their own
# so that no name is shared.
set part_lef          [open build/hpe_part/hpe_part.lef]
set part_lef_text     [read $part_lef]
close $part_lef
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $part_lef_text -> part_width part_height]} {
  error "no SIZE in build/hpe_part/hpe_part.lef"
}
set partition         [interp create]
$partition eval {source flow/hpe_part/settings.tcl}
set part_margin_x     [$partition eval {set margin_x}]
set part_strap_pitch  [$partition eval {set top1_pitch}]
interp delete $partition
set part_core_width   [expr {$part_width - 2 * $part_margin_x}]
set part_first_strap  [expr {$part_margin_x + $part_strap_pitch / 2}]
# The partition's TopMetal1 supply pins are its straps, VSS on the pitch
# and VDD half a pitch east of each. The row ends on whichever of the two
# last fitted its core, and the east column, mirrored, starts with it.
set part_last_strap   ""
foreach {net_name first_net} {VSS GROUND VDD POWER} {
  if {![regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $part_lef_text -> pin_text]} {
    error "no pin $net_name in build/hpe_part/hpe_part.lef"
  }
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $pin_text] {
    if {$y1 != 0 || abs($y2 - $part_height) > 0.001} { continue }
    set centre [expr {($x1 + $x2) / 2.0}]
    if {$part_last_strap eq "" || $centre > $part_last_strap} {
      set part_last_strap $centre
      set part_last_net   $first_net
    }
  }
}
if {$part_last_strap eq ""} { error "no TopMetal1 supply straps in build/hpe_part/hpe_part.lef" }

# Four partitions stand in a 2 x 2 array with 120 um side margins,
# above a strip for the top's own logic and its two SRAMs. The
# floorplan sizes the strip from the synthesized netlist: its cells,
# 14.5 um2 for each scan twin and the SRAMs, at 50% across the core.
# Trees and repair add about as much as the side margins take (85,700
# um2 of release 1.1's 468,100 um2 of placed cells), so they are left
# out. At 52% the strip was three rows lower, and the router left an open
# on TopMetal1 beside the results SRAM and 211 antenna violations
# uncured. The ring sits in a margin of about 24 um outside the core,
# rounded to whole sites and rows.
set site_width        0.48
set row_height        3.78
# The window router in the middle channel drives every partition's
# window and settings pins, and those of the east column leave at its
# east end. Global routing overflowed there at 22.68 and 26.46 um, so
# the channel takes the whole 30 um that the floorplan allows.
set channel_x         29.76
# The row channel is the widest up to 30 um that brings a partition and
# a channel to a multiple of 0.1 um, so that the TopMetal2 pitch below
# and its half lie on the manufacturing grid.
set channel_y         [expr {(30000 - (round($part_height * 1000) + 30000) % 100) / 1000.0}]
# Each side margin carries both partitions of its column past each
# other, about 280 wires: at 80 um global routing found 196 tracks.
set side_margin       120.0
set strip_util        0.50
# The die is held within 4:3 and 3.5%. Release 1.2's smaller top logic
# would give 1.42:1 at 50%, so the strip is grown to this bound.
set die_aspect_limit  1.38
set scan_growth_um2   14.5
set core_width        [expr {2 * $side_margin + 2 * $part_width + $channel_x}]
set ring_margin_x     24.0
set ring_margin_y     22.68

# Partitions by row and column, each pin edge towards a side margin
set part_places {
  u_part0 {0 0 R0}
  u_part1 {1 0 MY}
  u_part2 {0 1 MX}
  u_part3 {1 1 R180}
}
set part_halo         2.0

# SRAMs in the strip: weights in the middle beside the combine,
# results at the east end beside the streamer and APB. Both face
# south, into the strip's logic.
set sram_places {
  u_weights {middle R0}
  u_results {east   R0}
}
# Wires between the two halves of the strip pass over the SRAMs on
# Metal5 or through the rows above them. With 20.16 um there, global
# routing overflowed above the weights SRAM (320% at its north edge).
set sram_gap          60.48
set sram_halo         10.0

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
set pin_layer_h       Metal3
set pin_layer_v       Metal2
set pin_spacing       2.0
set camera_span       120.0
set capture_reach     10.0
set capture_depth     40.32
set west_pins         {pix_*}
set east_pins         {axis_* apb_*}
set south_pins        {jtag_* test_mode scan_en scan_in* scan_out* clk rst_n}

# ---------------------------------------------------------------
# Layers and grid
# ---------------------------------------------------------------
set signal_layers     Metal2-TopMetal1
set top_signal_layer  TopMetal1
set supply_pin_layer  TopMetal2
set rail_width        0.44
# The ring's two sides on each edge are wide lines on a parallel run
# of the whole die, so they stand 5 um apart (TM2.bR). The kit's deck
# passed them at the LEF's 2 um only because it shields the pair. The
# ring stands 2 um from the core, which keeps the margins as they were.
set ring_width        6.0
set ring_spacing      5.0
set ring_offset       2.0
set strap5_width      2.2
set strap5_sram_pitch 30.24
set top1_width        4.0
# The top's TopMetal1 straps continue each column's partition straps
# into the margins, the channels and the strip, so the two columns get
# a set each: the west one from the west margin to the middle channel,
# the mirrored east one from there to the east margin. Offsets count
# from the core's west edge; the west set starts with VSS, the east set
# with the net of the partition's last strap.
set top1_pitch        $part_strap_pitch
set top1_west_offset  [expr {fmod($side_margin + $part_first_strap, $top1_pitch)}]
set top1_west_count   [expr {int(($side_margin + $part_last_strap - $top1_west_offset) / $top1_pitch) + 1}]
set top1_east_offset  [expr {$side_margin + 2 * $part_width + $channel_x - $part_last_strap}]
set top1_east_first   $part_last_net
set top1_east_count   [expr {int(($core_width - $top1_east_offset - $top1_pitch / 2 - $top1_width) \
                         / $top1_pitch) + 1}]
set top2_width        8.0
# The TopMetal2 straps fall at the same height in every partition, in
# either orientation, so that the partition's own TopMetal2 fill can
# leave lanes for them. Ten pitches span a partition and a channel,
# and the straps stand symmetric about the partition's mid-height.
# The grid derives their offset from the strip's height.
set top2_pitch        [expr {($part_height + $channel_y) / 10.0}]
set top2_part_offset  [expr {fmod($part_height, $top2_pitch) / 2.0}]
set tap_fractions     {0.25 0.5 0.75}
set tap_length        20.0

# ---------------------------------------------------------------
# Placement and scan
# ---------------------------------------------------------------
set place_density     0.60
set scan_chains       16
set scan_first_chain  80
set scan_chain_limit  250
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
# Lock-up latches open while their clock is low, with the reset pin tied high
set scan_lockup_cell  sg13g2_dllrq_1
set scan_lockup_tie   sg13g2_tiehi

# Reset, scan-enable and test-mode nets get planned trees before
# repair: groups of at most 8 sinks by placement, one buffer at each
# group's centroid, level by level up to one root buffer. The 3,365
# pins of the core reset take 421 + 53 + 7 + 1 buffers in 4 levels.
# The buffers grow with the wire that each level spans.
set tree_ports        {scan_en test_mode}
set tree_fanout       8
set tree_levels       6
set tree_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Repeaters to the partitions' pins on those nets, for pins over
# 600 um from the driver: buf_16 at most 2,400 um apart (about 0.5 pF
# of wire), so that no chain has more than two stages, with the
# vertical leg in the middle of the 120 um side margin.
set chain_buffer      sg13g2_buf_16
set chain_reach       600
set chain_step        2400
set chain_offset      60
# Tied pins share a tie cell, 8 at most on a net of 100 um or less.
set tie_fanout        8
set tie_span          100.0
# The TAP's flip-flops and its reset synchronizer stay out of the chains.
set scan_exclude      {u_tap.* u_tap_reset.*}

# ---------------------------------------------------------------
# Spares
# ---------------------------------------------------------------
# No grid: the groups come from a greedy cover of the flip-flops,
# with candidate points on a grid $spare_cover_step apart. Release
# 1.2's strip is grown for the die's aspect, and the partitions'
# staggered grid over it gave 201 groups, 4.7% of the top's 17,081
# cells. The far flip-flop pass alone, which stands each group on a
# flip-flop and counted the partitions as flip-flops, gave 141 groups,
# 3.39% of 16,654. The cover's first pass, after global placement,
# reaches $spare_cover_limit, so that legalization and repair leave
# most flip-flops within $spare_gap_limit, and the pass after
# legalization covers the rest. Place runs gave 91 + 38 groups at a
# first reach of 72 um, 97 + 15 at 68, 99 + 6 at 64 and 110 + 4 at 60.
set clock_port        clk
set spare_grid        0
set spare_cover_step  8.0
set spare_cover_limit 64.0
# A group of the pass after legalization stands within this of the
# flip-flops it is placed for, since legalizing it in the full rows of
# the strip moved groups up to 30 um (four flip-flops then lay 80 to
# 85 um from every group).
set spare_gap_reach   36.0
set spare_row_pitch   100.0
set spare_group_pitch 115.0
set spare_reach       0.0
set spare_grid_strip  1
# Flip-flops still farther from a grid point than this after global
# placement get a group beside them; the margin to 80 um allows for
# legalization and repair.
set spare_gap_limit   72.0

# ---------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
# The library's fanout limit, which sign-off checks
set max_fanout           8
set cts_max_skew         0.3
set setup_margin         0.05
set hold_margin          0.1
set routed_hold_margin   0.08
# Buffers that move a partition's registers onto the top's mean arrival
set clock_balance_buffer sg13g2_buf_2
set clock_balance_limit  6
set remove_idle_buffers  1
# A repair buffer goes after placement repair, and after the routed
# repair where remove_idle_buffers is set, when its output keeps 2 ns
# of setup slack and more hold slack than its own delay, and the net
# it merges into stays within 7 loads and 400 um. The routed repair
# counts a pin at the fanout limit of 8 as a miss, so the merged loads
# stay one under it.
set idle_setup_slack     2.0
# Global routes read setup up to 0.6 ns worse than the extracted
# wires, so the routed pass takes 1.5 ns there.
set idle_routed_setup_slack 1.5
set idle_hold_slack      {sg13g2_buf 0.3 sg13g2_dlygate 1.0}
set idle_fanout          7
set idle_span            400.0

# ---------------------------------------------------------------
# Decap and routing
# ---------------------------------------------------------------
# Decap is sized by the Activ density rule (35%), not the 4% floor.
# Placed where fill cells would stand, decap raises Activ from 0.37
# to 0.50 of the row area; without it the routed partition read 33%.
set decap_share       0.8
set decap_cell        sg13g2_decap_8
set clock_layers      Metal2-TopMetal1
# The channels and margins are the only way past the partitions, so
# capacity is cut less than inside a partition.
set route_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.0 TopMetal1 0.05}
set antenna_margin    30
# Nets that span more than this in x run along the middle channel
# and are routed at double width.
set wide_wire_span    2500.0
set route_time_limit  3600
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
