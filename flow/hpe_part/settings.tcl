# ---------------------------------------------------------------
# settings.tcl : partition sizes, layers and targets
# ---------------------------------------------------------------

set sram_masters  {RM_IHPSG13_1P_512x32_c2_bm_bist}
set block_masters {}

# Synthesis may not pick these, and neither may repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
# The core is sized at the floorplan from the synthesized netlist, for
# 52% on the final database: standard cells without fill, decap and
# taps, plus the four banks, over the core area. Each flip-flop's scan
# twin adds 14.5 um2. Trees, repair, spares and diodes added 57,200 um2
# to release 1.1's 412,700 um2 of synthesized cells, so the cells are
# taken 14% larger again. At 52% the ring multiplexers of release 1.2
# took the die to 1.723e6 um2, over the specification's goal of 1.7e6,
# so the core is sized for 52.9%, which keeps it at about 1.694e6.
set site_width        0.48
set row_height        3.78
set target_util       0.529
set aspect_ratio      1.5
set scan_growth_um2   14.5
set layout_growth     0.14
set bank_width        416.64
set bank_height       191.34
set bank_count        4

# Ring-free block: the top reaches the grid from above, so the
# margin only holds the pins.
set margin_x          [expr {20 * $site_width}]
set margin_y          [expr {2 * $row_height}]

# ---------------------------------------------------------------
# Banks and pins
# ---------------------------------------------------------------
# The banks sit at the corners with their pin edges towards the
# middle: pair A (u_bank0, u_bank1) north in R0, pair B south in MX.
set bank_places {
  u_bank0 {west  north R0}
  u_bank1 {east  north R0}
  u_bank2 {west  south MX}
  u_bank3 {east  south MX}
}
set bank_halo         10.0
set output_band       40.0
set pin_layer         Metal3
set pin_clearance     20.0
set pin_spacing       2.0

# ---------------------------------------------------------------
# Layers and grid
# ---------------------------------------------------------------
set signal_layers     Metal2-Metal5
set top_signal_layer  Metal5
set supply_pin_layer  TopMetal1
set rail_width        0.44
set strap5_width      2.2
set strap5_bank_pitch 30.24
set top1_width        4.0
set top1_pitch        75.6

# ---------------------------------------------------------------
# Placement and scan
# ---------------------------------------------------------------
set place_density     0.60
set scan_chains       20
set scan_chain_limit  250
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
# Lock-up latches open while their clock is low, with the reset pin tied high
set scan_lockup_cell  sg13g2_dllrq_1
set scan_lockup_tie   sg13g2_tiehi

# Reset, scan-enable and test-mode nets get planned trees before
# repair: groups of at most 8 sinks by placement, one buffer at each
# group's centroid, level by level up to one root buffer. 4,832 reset
# pins take 604 + 76 + 10 + 2 + 1 buffers in 5 levels. The buffers
# grow with the wire that each level spans.
set tree_ports        {scan_en test_mode}
set tree_fanout       8
set tree_levels       6
set tree_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Tied pins share a tie cell, 8 at most on a net of 250 um or less. At
# 100 um, 174 of the partition's 567 ties held 4 pins or fewer (3,455
# tied pins need 432 at least).
set tie_fanout        8
set tie_span          250.0

# ---------------------------------------------------------------
# Spares
# ---------------------------------------------------------------
# Staggered grid: any point lies within 67 um of a group. The plan's
# 120 x 138 um grid gave 96 groups, 1.38% of the 27,900 placed cells
# (the plan counted 18,000); this one gives about 2%.
set clock_port        clk
set spare_grid        1
set spare_row_pitch   100.0
set spare_group_pitch 115.0
set spare_reach       80.0
set spare_grid_strip  0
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
# A skew limit of 0.15 ns made the builder chain the leaves in twos
# and fours, 26 levels and 3.2 ns deep; 0.3 ns gives 8 levels.
set cts_max_skew         0.3
set bank_clock_wire      400.0
set setup_margin         0.05
# The SRAMs ask 0.85 ns of input hold at slow, so hold is repaired with
# both corners loaded. The repair on the extracted routes is undone on a
# legalization failure, so the margin of the earlier stages is what
# sign-off sees; at 0.1 ns the bank inputs read +0.076 ns alone and
# +0.061 ns in the flat block.
set hold_margin          0.13
set routed_hold_margin   0.08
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
set clock_layers      Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin    30
set wide_wire_span    0.0
set route_time_limit  3600
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
