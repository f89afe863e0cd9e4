# ---------------------------------------------------------------
# route.tcl : decap, global and detailed routing
# ---------------------------------------------------------------

set stage_input 4_cts
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/decap.tcl

unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------
# Decap
# ---------------------------------------------------------------
set counts [count_cells]
insert_decap_cells [expr {$decap_share * [dict get $counts cell_area]}] $decap_cell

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

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_final.rpt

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
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_time_limit $route_time_limit

# Extracted wires read hold about 0.05 ns worse at fast than the
# global route did, so hold is repaired once more on them.
set extraction_rules $platform/rcx_patterns.rules
set_extraction_rules_file $extraction_rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -droute_time_limit $route_time_limit]
check_antennas

read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing
report_placed_timing 5_route
save_stage 5_route
