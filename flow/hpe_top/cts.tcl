# ---------------------------------------------------------------
# cts.tcl : top clock trees and timing repair
# ---------------------------------------------------------------

set stage_input 3_place
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

# ---------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------
# The partitions' clock pins carry their own tree's latency in their
# timing views, and the builder takes it as the insertion delay of
# those sinks, so the top's registers are clocked as late as the
# partitions' registers. Clusters hold 8 sinks at most for the
# fanout limit.
build_clock_tree $cts_root_buffer $cts_buffers $cts_cluster_size $cts_max_skew
repair_clock_nets
set_propagated_clock [all_clocks]

set_placement_padding -global -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------
# Timing repair on the built trees
# ---------------------------------------------------------------
# The SDC is read again with the trees built, so that port delays
# count from the registers' mean clock arrival. scan_en is freed for
# repair, so that shift paths get their hold repair too.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
source $platform/setRC.tcl

estimate_parasitics -placement

# Lock-up latches on chain links
insert_lockup_latches $scan_lockup_cell $scan_lockup_tie $hold_margin $max_fanout
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement

# Reports in the functional mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_placed_timing 4_cts
report_clock_skew > $build_dir/4_cts_skew.rpt
save_stage 4_cts
