# ---------------------------------------------------------------
# scan.tcl : scan flip-flop swap and chain stitching
# ---------------------------------------------------------------

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Synchronizer first stages, which no chain may end on
set sync_first_stage {*stage1*}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each plain flip-flop becomes its scan twin under the same name and
# group, but for those excluded from scan. The scan data pins stay
# open until the chains are stitched.
proc swap_scan_flops {enable_port {exclude {}}} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} { continue }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {$skip} { continue }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$new findITerm $pin] connect $net }
    [$new findITerm SCE] connect $enable_net
    if {$group ne "NULL"} { $group addInst $new }
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped"
  return $swapped
}

# The clock that reaches a register, traced back through clock
# gates, buffers and multiplexers to a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [$net getName] }
    set next "NULL"
    foreach pin {CLK A A0} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} { return [$driver getName] }
    set net $next
  }
  return ""
}

# Chains are cut from one walk per clock domain, and each chain holds
# one domain. The walk takes the flip-flops of one clock net (a clock
# gate's output or the free clock) together, in a serpentine over bands
# of rows, and then goes on to the nearest end of another such group.
# The tree builder balances gated and free branches only coarsely, so
# a link between two branches is where a chain needs hold cells in
# shift or a lock-up latch. Domains share the chains by their sizes.
# Scan outputs lose the tie cells that the RTL's constant left on them.
proc stitch_scan_chains {chain_count first_chain chain_limit in_port out_port band_height {exclude {}}} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_height]
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} { continue }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {$skip} { continue }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set branch [[[$inst findITerm CLK] getNet] getName]
    dict set domains [clock_root $inst] $branch [list $row $key $inst] {}
  }

  set sizes {}
  set total 0
  dict for {clock branches} $domains {
    set count 0
    dict for {branch flops} $branches { incr count [dict size $flops] }
    dict set sizes $clock $count
    incr total $count
  }
  set shares {}
  set given 0
  dict for {clock count} $sizes {
    set share [expr {max(1, int(round(double($count) / $total * $chain_count)))}]
    dict set shares $clock $share
    incr given $share
  }
  # Rounding can give one chain too many or too few; the largest
  # domain takes the difference.
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $sizes] 0]
  dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $given}]

  set chain $first_chain
  dict for {clock branches} $domains {
    set flops [branch_walk $branches]
    set count [dict get $shares $clock]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    puts "scan: clock $clock has [llength $flops] flip-flops on [dict size $branches] clock nets\
          in $count chains of up to $length"
    if {$length > $chain_limit} {
      puts "scan: warning, chains of $length on $clock, over the limit of $chain_limit"
    }
    for {set index 0} {$index < $count} {incr index} {
      set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
      if {![llength $members]} { break }
      stitch_chain $chain $members $in_port $out_port
      incr chain
    }
  }
}

# One domain's walk: each clock net's flip-flops in a serpentine, the
# nets taken in turn from the nearest end of the ones left, so the
# jumps between groups stay short.
proc branch_walk {branches} {
  set walks {}
  dict for {branch flops} $branches {
    # lsort is stable, so the row sort keeps the order along each band
    set order [lsort -integer -index 1 [dict keys $flops]]
    set order [lsort -integer -index 0 $order]
    dict set walks $branch [lmap item $order { lindex $item 2 }]
  }
  set start [lindex [lsort -integer -decreasing -stride 2 -index 1 \
                       [dict map {branch members} $walks { llength $members }]] 0]
  set walk [dict get $walks $start]
  dict unset walks $start
  while {[dict size $walks]} {
    lassign [[lindex $walk end] getLocation] x y
    set best ""
    dict for {branch members} $walks {
      foreach end {0 1} {
        lassign [[lindex $members [expr {$end ? "end" : 0}]] getLocation] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $branch $end] }
      }
    }
    lassign $best distance branch end
    set members [dict get $walks $branch]
    lappend walk {*}[expr {$end ? [lreverse $members] : $members}]
    dict unset walks $branch
  }
  return $walk
}

proc stitch_chain {chain members in_port out_port} {
  global sync_first_stage
  set block [ord::get_db_block]

  # Move a synchronizer's first stage away from the chain's end.
  set last [lindex $members end]
  if {[string match $sync_first_stage [$last getName]] && [llength $members] > 1} {
    set members [linsert [lrange $members 0 end-1] end-1 $last]
  }

  set previous [port_net "$in_port\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_[$block getId]_[llength [$block getNets]]"]
      $q connect $previous
    }
  }

  set out [$block findBTerm "$out_port\[$chain\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    set readers 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
    }
    if {$readers == 0 && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old
    }
  }
  $out connect $previous
  puts "scan: chain $chain holds [llength $members] flip-flops"
}

# ---------------------------------------------------------------
# Lock-up latches
# ---------------------------------------------------------------
# Buffers and inverters of the clock tree, which a trace passes
proc tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# Whether the clock tree inverts between its start (a clock gate's
# output or the clock port) and a register
proc clock_inverted {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![tree_cell [$driver getInst]]} { break }
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [input_net [$driver getInst]]
  }
  return $inverted
}

# The flip-flop ahead of a scan input through repair buffers, and the
# pin on its output net that leads to the scan input
# The pin returned with the launching flip-flop is where a lock-up latch
# may go: the farthest pin up the buffers of the link below which every
# net feeds the link alone. A buffer whose output also feeds logic (a
# flip-flop's Q buffered to a macro pin and to the next scan input)
# keeps the latch below it, or the logic would see the data late.
proc scan_launch {inst} {
  set load [$inst findITerm SCD]
  set insert $load
  set shared 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$load getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return {} }
    if {[loads_of $net] > 1} { set shared 1 }
    set driver [net_driver $net]
    if {$driver eq ""} { return {} }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL" && [[$source getMaster] isSequential]} {
      return [list $source $insert]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$source getMaster] getName]]} { return {} }
    set load ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set load $iterm }
    }
    if {$load eq ""} { return {} }
    if {!$shared} { set insert $load }
  }
  return {}
}

# A latch goes into every chain link whose flip-flops lie in different
# clock domains, on opposite clock edges, or on different leaves of the
# built tree with less hold slack than the repair's margin. It is
# clocked from the launching flip-flop's branch and is open while that
# clock is low, so the capturing flip-flop sees the data half a cycle
# late. Its clock pin takes the first net up that branch with a free
# load under the fanout limit.
proc insert_lockup_latches {latch_master tie_master hold_margin fanout_limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set links {}
  set reasons {domain 0 edge 0 skew 0}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} { continue }
    set launch [scan_launch $inst]
    if {![llength $launch]} { continue }
    lassign $launch source load
    set source_leaf [[$source findITerm CLK] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {[clock_root $source] ne [clock_root $inst]} {
      set reason domain
    } elseif {[clock_inverted $source] != [clock_inverted $inst]} {
      set reason edge
    } elseif {$source_leaf ne $leaf && [get_property [get_pins [$inst getName]/SCD] slack_min] < $hold_margin} {
      set reason skew
    } else {
      continue
    }
    dict incr reasons $reason
    lappend links [list $source $load]
  }

  set latch_cell [$db findMaster $latch_master]
  set tie_cell [$db findMaster $tie_master]
  set index 0
  foreach link $links {
    lassign $link source load
    set data [$load getNet]
    set clock [[$source findITerm CLK] getNet]
    while {[loads_of $clock] >= $fanout_limit} {
      set driver [net_driver $clock]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { break }
      set clock [input_net [$driver getInst]]
    }
    if {[loads_of $clock] >= $fanout_limit} {
      puts "scan: warning, no clock net with a free load for the latch after [$source getName]"
    }
    lassign [$source getLocation] x y

    set latch [odb::dbInst_create $block $latch_cell scan_lockup_$index]
    set tie [odb::dbInst_create $block $tie_cell tie_lockup_$index]
    set output [odb::dbNet_create $block scan_lockup_${index}_q]
    set high [odb::dbNet_create $block tie_lockup_${index}_high]
    $load disconnect
    $load connect $output
    [$latch findITerm D] connect $data
    [$latch findITerm Q] connect $output
    [$latch findITerm GATE_N] connect $clock
    [$latch findITerm RESET_B] connect $high
    [$tie findITerm L_HI] connect $high
    foreach cell [list $latch $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr index
  }
  puts "scan: $index lock-up latches, [dict get $reasons domain] between domains,\
        [dict get $reasons edge] between edges, [dict get $reasons skew] for skew"
  return $index
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
