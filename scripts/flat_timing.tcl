# ---------------------------------------------------------------
# flat_timing.tcl : one mode and corner of the flat block
# ---------------------------------------------------------------
# Run by scripts/flat_timing.py in the static timing tool, one corner
# a session, with its settings in FLAT_* environment variables.

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set out_dir  $::env(FLAT_OUT)
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit_libs/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# ---------------------------------------------------------------
# Netlists, linked flat
# ---------------------------------------------------------------
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hpe_top

set partitions [get_cells -quiet {u_part0 u_part1 u_part2 u_part3}]
if {[llength $partitions] != 4} {
  puts "FLAT error: [llength $partitions] of the four partitions found"
  exit 1
}

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
  }
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# On the routed netlists the port budgets count from the tree's mean
# arrival, as in sign-off; the SDC's helper needs the flag to do so.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $out_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $out_dir/${mode}_${corner}_hold.rpt

puts [format "FLAT setup_wns %.3f" [sta::worst_slack -max]]
puts [format "FLAT hold_wns %.3f" [sta::worst_slack -min]]
puts [format "FLAT setup_tns %.3f" [sta::total_negative_slack -max]]
puts [format "FLAT hold_tns %.3f" [sta::total_negative_slack -min]]
puts "FLAT done"
