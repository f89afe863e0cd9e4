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

# ---------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------
# The builder takes a view's latest register as the partition's
# insertion delay, which left the top's registers about 0.25 ns later
# than the partitions' registers on average at slow. Every partition
# clock pin gets buffers until its registers' mean arrival, from the
# partition's own tree, meets the mean arrival of the top's registers
# on the same clock.
set block [ord::get_db_block]
set latency_file [open build/hpe_part/4_cts_latency.rpt]
set part_latency [lindex [read $latency_file] 1]
close $latency_file

estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} { continue }
  if {[clock_root $inst] ne $clock_port} { continue }
  lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set balance_master [[ord::get_db] findMaster $clock_balance_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} { continue }
  set pin [$inst findITerm $clock_port]
  set name [$inst getName]
  set late [expr {$top_mean - [get_property [get_pins $name/$clock_port] arrival_max_rise] - $part_latency}]
  set before $late
  set count 0
  while {$count < $clock_balance_limit} {
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $balance_master clkbalance_${name}_$count]
    set output [odb::dbNet_create $block ${name}_clock_$count]
    $output setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $pin connect $output
    lassign [[[net_driver $net] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set next [expr {$top_mean - [get_property [get_pins $name/$clock_port] arrival_max_rise] - $part_latency}]

    # A buffer that overshoots by more than the lateness it cures is taken out again.
    if {abs($next) >= abs($late)} {
      $pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $pin connect $net
      estimate_parasitics -placement
      break
    }
    set late $next
    incr count
  }
  puts [format "cts: %s clock pin behind %d buffers, registers %.3f ns before the top's mean (%.3f ns without)" \
          $name $count $late $before]
}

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
