# ---------------------------------------------------------------
# place.tcl : top scan swap, placement and repair
# ---------------------------------------------------------------

set stage_input 2_pdn
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

# ---------------------------------------------------------------
# Netlist preparation
# ---------------------------------------------------------------
swap_scan_flops $scan_enable_port $scan_exclude

# Synthesis leaves buffer trees for placement to rebuild.
remove_buffers

# ---------------------------------------------------------------
# Global placement and scan chains
# ---------------------------------------------------------------
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Each camera capture register goes beside its own pin; detailed
# placement then legalizes it there.
set block [ord::get_db_block]
set core_llx [[$block getCoreArea] xMin]
foreach inst [[$block findGroup camera_capture] getInsts] {
  set net [[$inst findITerm D] getNet]
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $core_llx $y
  }
}

stitch_scan_chains $scan_chains $scan_first_chain $scan_chain_limit $scan_in_port $scan_out_port \
  [expr {8 * $row_height}] $scan_exclude

# ---------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_placed_timing 3_place
save_stage 3_place
