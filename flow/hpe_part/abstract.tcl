# ---------------------------------------------------------------
# abstract.tcl : partition LEF and one corner's timing view
# ---------------------------------------------------------------

# Each corner runs in a session of its own: with several corners
# loaded, every view takes the slow clock-to-output and hides hold
# misses at the top. The SDC has no set_driving_cell, which the
# timing model would count into every arc.
set stage_input [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}]
source flow/common/setup.tcl

estimate_parasitics -placement

# The model holds no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hpe_part_$corner $build_dir/hpe_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/hpe_part.lef
}
