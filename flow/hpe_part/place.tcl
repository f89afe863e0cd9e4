# ---------------------------------------------------------------
# place.tcl : partition scan swap, placement and repair
# ---------------------------------------------------------------

set stage_input 2_pdn
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/buffering.tcl

# ---------------------------------------------------------------
# Netlist preparation
# ---------------------------------------------------------------
swap_scan_flops $scan_enable_port

# Synthesis leaves buffer trees for placement to rebuild.
remove_buffers

# ---------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------
# Placement's own buffers stay out of the netlist. Kept, they left the
# placed partition with 306 buffers and inverters on paths of 2 ns of
# slack or more (44 without), and with chains up to 14 deep on the
# reset and scan-enable nets.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density \
  -pad_left 1 -pad_right 1

stitch_scan_chains $scan_chains 0 $scan_chain_limit $scan_in_port $scan_out_port \
  [expr {8 * $row_height}]

# Every switching port gets a buffer of its own, which repair keeps;
# the scan inputs had none, since each feeds a single flip-flop.
keep_port_buffers
buffer_ports -inputs -outputs

# ---------------------------------------------------------------
# Reset, scan-enable and test-mode trees
# ---------------------------------------------------------------
# Repair grows these nets buffer by buffer into deep chains, so they
# get planned trees first and are kept from every later repair.
set tree_nets {}
foreach net [control_nets $tree_ports $tree_fanout] {
  lappend tree_nets {*}[build_control_tree $net $tree_buffers $tree_fanout $tree_levels]
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

# ---------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------
estimate_parasitics -placement
repair_design
share_tie_cells sg13g2_tielo $tie_fanout $tie_span
share_tie_cells sg13g2_tiehi $tie_fanout $tie_span

# ---------------------------------------------------------------
# Spares and input diodes
# ---------------------------------------------------------------
insert_spare_groups $clock_port $spare_row_pitch $spare_group_pitch $spare_reach $bank_halo
insert_input_diodes

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup

estimate_parasitics -placement
set idle_cells [find_idle_buffers $idle_setup_slack $idle_hold_slack $idle_fanout $idle_span \
                  $build_dir/3_place_idle_buffers.tsv]
remove_idle_cells $idle_cells
detailed_placement
optimize_mirroring
insert_gap_groups $clock_port
detailed_placement
check_placement
hold_spare_groups

estimate_parasitics -placement
report_placed_timing 3_place
save_stage 3_place
