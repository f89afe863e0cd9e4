# ---------------------------------------------------------------
# cts.tcl : partition clock tree and timing repair
# ---------------------------------------------------------------

set stage_input 3_place
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# ---------------------------------------------------------------
# Bank clock pins
# ---------------------------------------------------------------
# The banks leave the register tree and take a branch of their own
# from the clock port, so their read data gains the tree's latency.
# Their inputs' hold is repaired below at both corners.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} { continue }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend bank_pins $iterm
    }
  }
}
puts "cts: [llength $bank_pins] bank clock pins taken off the register tree"

# ---------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------
# The fanout limit of 8 binds the tree too, so clusters hold 8 sinks
# at most.
build_clock_tree $cts_root_buffer $cts_buffers $cts_cluster_size $cts_max_skew

# ---------------------------------------------------------------
# Bank branch
# ---------------------------------------------------------------
set bank_net [odb::dbNet_create $block bank_clk]
$bank_net setSigType CLOCK
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] bank_clk_root]
[$driver findITerm A] connect $clock_net
[$driver findITerm X] connect $bank_net
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
set height [[$driver getMaster] getHeight]
$driver setLocation [$core xMin] [expr {[$core yMin] + ([$port_box yMin] - [$core yMin]) / $height * $height}]
$driver setPlacementStatus PLACED
foreach iterm $bank_pins { $iterm connect $bank_net }

# The branch crosses the partition to the east banks. With the wire
# parasitics matched to sign-off, repair judged its 1.3 mm wire worth no
# buffer, and sign-off read 0.394 ns of slew at the east banks' clock
# pins at fast, against their limit of 0.38 ns, which a session with
# both corners loaded does not apply.
repair_clock_nets -max_wire_length $bank_clock_wire
set_propagated_clock [all_clocks]

set_placement_padding -global -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------
# Timing repair on the built tree
# ---------------------------------------------------------------
# The SDC is read again with the tree built, so that port delays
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

# Mean clock arrival at the registers, late and at slow, which the
# top's tree is balanced to
set arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} { continue }
  lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set out [open $build_dir/4_cts_latency.rpt w]
puts $out [format "register_mean_ns %.4f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $out
save_stage 4_cts
