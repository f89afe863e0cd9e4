# ---------------------------------------------------------------
# place.tcl : top scan swap, placement and repair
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
swap_scan_flops $scan_enable_port $scan_exclude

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

# Each camera capture register goes beside its own pin; detailed
# placement then legalizes it there. Timing-driven placement may
# have put a buffer after the pin, which the walk passes.
set block [ord::get_db_block]
set core_llx [[$block getCoreArea] xMin]
foreach bterm [$block getBTerms] {
  if {![string match $west_pins [$bterm getName]]} { continue }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          set y [expr {([$box yMin] + [$box yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
          $inst setLocation $core_llx $y
        } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
}

stitch_scan_chains $scan_chains $scan_first_chain $scan_chain_limit $scan_in_port $scan_out_port \
  [expr {8 * $row_height}] $scan_exclude

# Every switching port gets a buffer of its own, which repair keeps.
keep_port_buffers
buffer_ports -inputs -outputs

# ---------------------------------------------------------------
# Reset, scan-enable and test-mode trees
# ---------------------------------------------------------------
# Repair grows these nets buffer by buffer into deep chains, so they
# get planned trees first and are kept from every later repair.
#
# A partition's pin on one of these nets is a sink with no buffer of
# its own behind it in the top, and its model limits the slew at it to
# 2.507 ns at slow. Grouped with the strip's clock gates, the test-mode
# pins of u_part0 and u_part2 hung on one 3,300 um net, 2.72 ns at the
# sign-off's slow corner. Each partition pin farther from the net's
# driver than $reach um is therefore reached by a repeater chain that
# runs from the driver along the strip and up the side margin, one
# buffer every $step um at most, and the chain's first buffer takes
# the pin's place among the tree's sinks. Strong repeaters keep the
# chain to two stages, so that the pin lies at most two levels below
# its tree (a chain of buf_4 every 600 um took the paths to 12).
proc chain_block_pins {net master_name reach step offset} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [lrange [pin_point $iterm] 1 2] }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq ""} { error "chains: [$net getName] has no driver" }
  lassign $driver dx dy
  set step_dbu [ord::microns_to_dbu $step]
  set offset_dbu [ord::microns_to_dbu $offset]
  set chain_nets {}
  set chains 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $::block_masters} { continue }
    lassign [pin_point $iterm] - px py
    set box [$inst getBBox]
    # The chain's vertical leg runs in the side margin beside the pin's
    # edge of the partition.
    if {abs($px - [$box xMin]) <= abs($px - [$box xMax])} {
      set leg [expr {[$box xMin] - $offset_dbu}]
    } else {
      set leg [expr {[$box xMax] + $offset_dbu}]
    }
    if {min(abs($px - [$box xMin]), abs($px - [$box xMax])) > $offset_dbu} {
      error "chains: [$inst getName]/[[$iterm getMTerm] getName] is not on a side edge"
    }
    set length [expr {abs($leg - $dx) + abs($py - $dy)}]
    if {$length <= [ord::microns_to_dbu $reach]} { continue }
    set count [expr {int(ceil(double($length) / $step_dbu))}]
    set name control_chain_[incr ::control_chain_count]
    set previous ""
    for {set index 0} {$index < $count} {incr index} {
      set along [expr {$index * $step_dbu}]
      set horizontal [expr {abs($leg - $dx)}]
      if {$along <= $horizontal} {
        set point [list [expr {$dx + ($leg >= $dx ? $along : -$along)}] $dy]
      } else {
        set up [expr {$along - $horizontal}]
        set point [list $leg [expr {$dy + ($py >= $dy ? $up : -$up)}]]
      }
      set buffer [odb::dbInst_create $block $master ${name}_$index]
      place_at $buffer $point
      if {$previous eq ""} {
        $iterm disconnect
        [$buffer findITerm A] connect $net
      } else {
        [$buffer findITerm A] connect $previous
      }
      set previous [odb::dbNet_create $block ${name}_${index}_net]
      [$buffer findITerm X] connect $previous
      lappend chain_nets $previous
    }
    $iterm connect $previous
    incr chains
    puts [format "chains: %s/%s from %s, %d buffers over %.0f um" [$inst getName] \
            [[$iterm getMTerm] getName] [$net getName] $count [ord::dbu_to_microns $length]]
  }
  return $chain_nets
}

set tree_nets {}
foreach net [control_nets $tree_ports $tree_fanout] {
  lappend tree_nets {*}[chain_block_pins $net $chain_buffer $chain_reach $chain_step $chain_offset]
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
# Spares
# ---------------------------------------------------------------
insert_spare_groups $clock_port $spare_row_pitch $spare_group_pitch $spare_reach $part_halo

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
# Legalization may move a new group away from its point: up to three
# rounds, until every flip-flop is in reach.
for {set round 0} {$round < 3} {incr round} {
  if {[insert_gap_groups $clock_port] == 0} { break }
  detailed_placement
}
check_placement
hold_spare_groups

estimate_parasitics -placement
report_placed_timing 3_place
save_stage 3_place
