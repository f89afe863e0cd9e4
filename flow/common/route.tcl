# ---------------------------------------------------------------
# route.tcl : decap, global and detailed routing
# ---------------------------------------------------------------

set stage_input 4_cts
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/decap.tcl
source flow/common/buffering.tcl

unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------
# Decap
# ---------------------------------------------------------------
set counts [count_cells]
insert_decap_cells [expr {$decap_share * [dict get $counts cell_area]}] $decap_cell

# ---------------------------------------------------------------
# Wires from margin to margin
# ---------------------------------------------------------------
# At the top, the broadcast from the west margin to the east one runs
# 3.2 mm along the middle channel, which holds no cells for repeaters.
# Those nets get twice the width and spacing, which halves their
# resistance; at single width they reached 2.28 ns of the 2.51 ns slew
# limit.
if {$wide_wire_span > 0} {
  create_ndr -name wide_span -width {Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1}
  set wide_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set xs {}
    foreach iterm [$net getITerms] {
      lappend xs [lindex [[$iterm getInst] getLocation] 0]
    }
    if {[llength $xs] < 2} { continue }
    set xs [lsort -integer $xs]
    if {[lindex $xs end] - [lindex $xs 0] > [ord::microns_to_dbu $wide_wire_span]} {
      assign_ndr -ndr wide_span -net [$net getName]
      incr wide_nets
    }
  }
  puts "route: $wide_nets nets wider than [format %.0f $wide_wire_span] um at double width"
}

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
# Metal2 and Metal3 carry the pin access, so their capacity is cut
# most; that halves detailed routing.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_route_congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------
# Idle repair buffers
# ---------------------------------------------------------------
# The clock tree stage adds repair buffers of its own, so the
# placement's pass is repeated here. The level's remove_idle_buffers
# decides whether they go.
set idle_cells [find_idle_buffers $idle_routed_setup_slack $idle_hold_slack $idle_fanout $idle_span \
                  $build_dir/5_route_idle_buffers.tsv]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_final.rpt

# Removal leaves every other cell where it stands, so no legalization
# follows it.
if {$remove_idle_buffers && [llength $idle_cells]} {
  global_route -start_incremental
  remove_idle_cells $idle_cells
  global_route -end_incremental
}

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement

read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_placed_timing 5_grt
save_stage 5_grt

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
unset_case_analysis [get_ports $scan_enable_port]
route_details $build_dir/5_route_drc.rpt $route_time_limit

# Extracted wires read hold about 0.05 ns worse at fast than the
# global route did, so hold is repaired once more on them. The
# router's extraction has one model for every corner, and reads the
# slow corner's capacitance 9% under sign-off's, so slew and load are
# repaired with a 12% margin.
set extraction_rules $platform/rcx_patterns.rules
repair_on_routes $extraction_rules $setup_margin $routed_hold_margin $route_time_limit \
  -design_args {-slew_margin 12 -cap_margin 12}
check_antennas

read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_routed $extraction_rules
report_placed_timing 5_route
save_stage 5_route
