# ---------------------------------------------------------------
# scan_enable_timing.tcl : scan enable in shift, one corner
# ---------------------------------------------------------------
# Run by scripts/scan_enable_timing.py in the static timing tool, one
# level and corner a session, with its settings in SCAN_EN_* variables.

set level    $::env(SCAN_EN_LEVEL)
set corner   $::env(SCAN_EN_CORNER)
set out_dir  $::env(SCAN_EN_OUT)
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
# Netlists and parasitics
# ---------------------------------------------------------------
# The top alone takes the partition's timing view, which holds no arc
# at scan_en, so the partition's pins are timed flat.
set partitions {u_part0 u_part1 u_part2 u_part3}
switch $level {
  hpe_part {
    read_verilog $::env(SCAN_EN_PART_NETLIST)
    link_design hpe_part
    read_spef $::env(SCAN_EN_PART_SPEF)
  }
  hpe_top {
    read_liberty $::env(SCAN_EN_PART_LIB)
    read_verilog $::env(SCAN_EN_TOP_NETLIST)
    link_design hpe_top
    read_spef $::env(SCAN_EN_TOP_SPEF)
  }
  flat {
    read_verilog $::env(SCAN_EN_PART_NETLIST)
    read_verilog $::env(SCAN_EN_TOP_NETLIST)
    link_design hpe_top
    if {[llength [get_cells -quiet $partitions]] != 4} {
      puts "SCAN_EN error: [llength [get_cells -quiet $partitions]] of the four partitions found"
      exit 1
    }
    read_spef $::env(SCAN_EN_TOP_SPEF)
    foreach instance $partitions {
      read_spef -path $instance $::env(SCAN_EN_PART_SPEF)
    }
  }
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# The mode's constraints hold scan_en high. It is freed here and
# given the scan ports' budget, half the period, against each clock.
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

set budget [expr {$::env(SCAN_EN_BUDGET_PCT) / 100.0}]
set first 1
foreach clock {clk apb_pclk} {
  if {![llength [get_clocks -quiet $clock]]} continue
  set period [get_property [get_clocks $clock] period]
  set extra [expr {$first ? {} : {-add_delay}}]
  set_input_delay {*}[at_mean_arrival $clock] -max [expr {$period * $budget}] {*}$extra $scan_enable
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay $scan_enable
  puts [format "SCAN_EN clock %s period %.3f input %.3f" $clock $period [expr {$period * $budget}]]
  set first 0
}

# A bad input of the check: the first cells of the scan_en tree made
# slower than the period
if {$::env(SCAN_EN_EXTRA_NS) ne ""} {
  set slowed 0
  foreach load [get_pins -quiet -of_objects [get_nets scan_en] -filter "direction == input"] {
    foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      set_assigned_delay -cell -from $load -to $output $::env(SCAN_EN_EXTRA_NS)
      incr slowed
    }
  }
  puts "SCAN_EN bad input: $::env(SCAN_EN_EXTRA_NS) ns on $slowed arcs after the port"
}

# ---------------------------------------------------------------
# Scan-enable pins
# ---------------------------------------------------------------
# Spare flip-flops have their inputs tied and sit in no chain
set scan_cells {}
set spares 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] {
  if {[string match *spare_*_flop [get_full_name $cell]]} {
    incr spares
  } else {
    lappend scan_cells $cell
  }
}
set enable_pins [get_pins -of_objects $scan_cells -filter "lib_pin_name == SCE"]
puts "SCAN_EN spares $spares"
set names [open $out_dir/${level}_${corner}_pins.txt w]
foreach pin $enable_pins {
  puts $names [get_full_name $pin]
}
close $names

# One line an endpoint, from scan_en alone
foreach {delay name} {max setup min hold} {
  report_checks -from $scan_enable -to $enable_pins -path_delay $delay -format end -digits 3 \
    -group_path_count 1000000 -endpoint_path_count 1 > $out_dir/${level}_${corner}_${name}_pins.rpt
}

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------
report_checks -from $scan_enable -path_delay max -group_path_count 3 -digits 3 > $out_dir/${level}_${corner}_setup.rpt
report_checks -from $scan_enable -path_delay min -group_path_count 3 -digits 3 > $out_dir/${level}_${corner}_hold.rpt

puts "SCAN_EN pins [llength $enable_pins]"
puts "SCAN_EN done"
