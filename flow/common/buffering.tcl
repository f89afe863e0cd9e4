# ---------------------------------------------------------------
# buffering.tcl : control-net trees, shared ties, idle buffers
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Grouping by placement
# ---------------------------------------------------------------
# Each point is {key x y}. The set is cut across its longer side into
# two parts whose sizes stand in the ratio of the groups that each
# part needs, until every part holds $size points at most. The number
# of groups is then exactly ceil(points / size).
proc group_by_place {points size} {
  set count [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} { return [list $points] }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set first_groups [expr {$groups / 2}]
  set first [expr {int(round(double($count) * $first_groups / $groups))}]
  return [concat [group_by_place [lrange $sorted 0 [expr {$first - 1}]] $size] \
                 [group_by_place [lrange $sorted $first end] $size]]
}

# Groups that span more than $span um are cut further, down to
# single points.
proc group_within {points size span} {
  set groups {}
  foreach group [group_by_place $points $size] {
    if {[llength $group] > 1 && [box_span [centroid $group] $group] > $span} {
      set half [expr {([llength $group] + 1) / 2}]
      lappend groups {*}[group_within $group $half $span]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Half perimeter of the box around a driver and its loads, in um
proc box_span {driver points} {
  set xs [list [lindex $driver 0]]
  set ys [list [lindex $driver 1]]
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
                    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------
# Reset, scan-enable and test-mode nets
# ---------------------------------------------------------------
# Nets of the synchronized resets: every net that drives more reset
# pins than the fanout limit, but for those of flip-flops without
# reset, whose pins are tied. The port nets of scan enable and test
# mode follow, each behind its port buffer where it has one, and so
# do the nets up to three inverters or buffers behind a port net that
# drive more loads than the fanout limit (the top's clock gates take
# test mode through two inverters).
proc control_nets {ports fanout} {
  set block [ord::get_db_block]
  set resets {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    dict incr resets [$iterm getNet]
  }
  set nets {}
  dict for {net count} $resets {
    if {$count <= $fanout} { continue }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} { lappend nets $net }
  }
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [regexp {^input[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
      set net [[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    if {$net ni $nets} { lappend nets $net }
    set level [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach current $level {
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          if {![regexp {^sg13g2_(inv|buf)} [[$inst getMaster] getName]]} { continue }
          set output [lindex [cell_pins $inst] 1]
          if {$output eq "" || [$output getNet] eq "NULL"} { continue }
          set loads 0
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { incr loads }
          }
          if {$loads > $fanout && [$output getNet] ni $nets} { lappend nets [$output getNet] }
          lappend next [$output getNet]
        }
      }
      set level $next
    }
  }
  return $nets
}

# The sinks are grouped by placement, a buffer goes to each group's
# centroid, and the buffers are grouped the same way, level by level,
# up to a single root buffer that the original driver keeps. The root
# stands beside the driver, because the reset synchronizers and the
# ports lie at the edge, and repair would else buffer the long wire
# between them. The nets below the root are returned, so that repair
# can be kept off them.
proc build_control_tree {net buffers fanout max_levels} {
  set block [ord::get_db_block]
  set root_name [$net getName]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend points [pin_point $iterm] }
  }
  set sinks [llength $points]
  if {$sinks <= $fanout} {
    puts "trees: $root_name has $sinks sinks and keeps its driver"
    return {}
  }

  set driver_point ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_point [lrange [pin_point $iterm] 1 2] }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set tree [incr ::control_tree_count]
  set tree_nets {}
  set counts {}
  set longest 0.0
  set level 1
  while {[llength $points] > 1} {
    set master [[ord::get_db] findMaster [lindex $buffers [expr {min($level, [llength $buffers]) - 1}]]]
    set next {}
    set index 0
    foreach group [group_by_place $points $fanout] {
      set name control_tree_${tree}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      set location [centroid $group]
      if {[llength $points] <= $fanout && $driver_point ne ""} {
        set location $driver_point
      }
      place_at $buffer $location
      foreach point $group {
        set iterm [lindex $point 0]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $group_net
      }
      [$buffer findITerm X] connect $group_net
      set longest [expr {max($longest, [box_span $location $group])}]
      lappend tree_nets $group_net
      lappend next [pin_point [$buffer findITerm A]]
      incr index
    }
    lappend counts $index
    set points $next
    incr level
  }
  [lindex $points 0 0] connect $net

  puts [format "trees: %s %d sinks, buffers by level %s, %d levels, longest wire %.0f um" \
          $root_name $sinks [join $counts " + "] [llength $counts] $longest]
  if {[llength $counts] > $max_levels} {
    error "trees: $root_name needs [llength $counts] levels, more than $max_levels"
  }
  return $tree_nets
}

# ---------------------------------------------------------------
# Shared tie cells
# ---------------------------------------------------------------
# Placement gives each tied pin a tie cell of its own. The pins of
# every cell of $master_name are pooled, grouped by placement into
# groups of $fanout that span $span um at most, and each group gets
# one cell at its centroid. The cells already there are reused first.
# Ties that drive a port keep their nets as they are. Repair gives
# every tied pin its own cell again unless the net is under
# dont_touch.
proc share_tie_cells {master_name fanout span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set output_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { set output_pin [$mterm getName] }
  }
  set ties {}
  set points {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} { continue }
    set net [[$inst findITerm $output_pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { continue }
    lappend ties $inst
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend points [pin_point $iterm] }
    }
  }
  if {[llength $points] == 0} { return }

  set groups [group_within $points $fanout $span]
  set tie_nets {}
  set index 0
  foreach group $groups {
    if {$index < [llength $ties]} {
      set tie [lindex $ties $index]
      set tie_net [[$tie findITerm $output_pin] getNet]
      if {$tie_net eq "NULL"} {
        set tie_net [odb::dbNet_create $block tie_share_[incr ::tie_share_count]_net]
        [$tie findITerm $output_pin] connect $tie_net
      }
    } else {
      set name tie_share_[incr ::tie_share_count]
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $output_pin] connect $tie_net
    }
    place_at $tie [centroid $group]
    foreach point $group {
      set iterm [lindex $point 0]
      if {[$iterm getNet] ne $tie_net} {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    lappend tie_nets $tie_net
    incr index
  }

  foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
  }

  # Cells left without loads
  set removed 0
  foreach tie [lrange $ties $index end] {
    set net [[$tie findITerm $output_pin] getNet]
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    incr removed
  }
  puts "ties: [llength $points] pins on $index $master_name cells, $removed cells taken out"
}

# ---------------------------------------------------------------
# Idle repair buffers
# ---------------------------------------------------------------
proc repair_name {name} {
  return [regexp {^(rebuffer|fanout|load_slew|max_length|wire|split|hold)[0-9_]+$} $name]
}

proc cell_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  return [list $input $output]
}

proc pin_slack {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return {} }
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return [expr {max($loads, 1)}]
}

proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Repair leaves buffers, and pairs of inverters, on paths that keep
# ample slack and in series on one net. A buffer goes when its output
# keeps $setup_slack of setup slack and more hold slack than its own
# delay, and when the net it merges into stays within $fanout loads
# and $span um. An inverter goes together with the inverters that are
# its only loads, and counts as a buffer. Cells at ports stay, since
# sign-off wants a buffer between every port and its logic, and so do
# cells into macros, because the SRAMs' pins have a slew limit of
# 0.6 ns and their own hold. Every repair cell with that slack is
# written to $report with the limit that keeps it, or "removed". The
# cells to remove are returned in groups for remove_idle_cells.
proc find_idle_buffers {setup_slack hold_slack fanout span report} {
  set block [ord::get_db_block]
  set candidates {}
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![repair_name $name]} { continue }
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_buf|sg13g2_dlygate)} $master -> family]} {
      set inverter 0
    } elseif {[string match sg13g2_inv* $master]} {
      set inverter 1
      set family sg13g2_buf
    } else {
      continue
    }
    lassign [cell_pins $inst] input output
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} { continue }
    if {[[$input getNet] getSigType] ne "SIGNAL"} { continue }
    set slacks [pin_slack $output]
    if {$slacks eq "" || [lindex $slacks 0] < $setup_slack} { continue }
    lassign $slacks setup hold

    # An inverter is judged with the inverters behind it
    set cells [list $name]
    set outputs [list [$output getNet]]
    set limit ""
    if {$inverter} {
      set outputs {}
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {![string match sg13g2_inv* [[$load getMaster] getName]] || ![repair_name [$load getName]]} {
          set limit "inverted loads"
          break
        }
        lassign [cell_pins $load] load_input load_output
        if {[$load_output getNet] eq "NULL"} { continue }
        lappend cells [$load getName]
        lappend outputs [$load_output getNet]
        set load_slacks [pin_slack $load_output]
        if {$load_slacks ne ""} {
          set setup [expr {min($setup, [lindex $load_slacks 0])}]
          set hold [expr {min($hold, [lindex $load_slacks 1])}]
        }
      }
      if {$limit eq "" && [llength $outputs] == 0} { set limit "inverted loads" }
      if {$limit eq "" && [llength [[$output getNet] getBTerms]]} { set limit port }
    }

    if {$limit eq ""} {
      if {[$inst isDoNotTouch]} {
        set limit dont_touch
      } elseif {$setup < $setup_slack} {
        set limit [format "setup %.3f ns behind" $setup]
      } elseif {[llength [[$input getNet] getBTerms]]} {
        set limit port
      } elseif {$hold < [dict get $hold_slack $family]} {
        set limit [format "hold %.3f ns" $hold]
      }
    }
    foreach net $outputs {
      if {$limit ne ""} { break }
      if {[llength [$net getBTerms]]} { set limit port }
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} { set limit macro }
      }
    }
    if {$limit ne ""} {
      lappend kept [list $name $setup $limit]
      continue
    }
    lappend candidates [list $setup $cells [$input getNet] $outputs]
  }

  # Most slack first. Each removal merges the output nets into the
  # input net, so later candidates count the merged loads.
  set merged_into {}
  set loads_of {}
  set box_of {}
  set idle {}
  set removed 0
  set claimed {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate setup cells input outputs
    set taken 0
    foreach cell $cells {
      if {[dict exists $claimed $cell]} { set taken 1 }
    }
    if {$taken} { continue }
    foreach net [list $input {*}$outputs] {
      set key [$net getName]
      if {![dict exists $loads_of $key]} {
        dict set loads_of $key [net_loads $net]
        dict set box_of $key [net_box $net]
      }
    }
    set root [$input getName]
    while {[dict exists $merged_into $root]} { set root [dict get $merged_into $root] }
    set loads [expr {[dict get $loads_of $root] - 1}]
    lassign [dict get $box_of $root] x1 y1 x2 y2
    foreach net $outputs {
      incr loads [dict get $loads_of [$net getName]]
      lassign [dict get $box_of [$net getName]] u1 v1 u2 v2
      set x1 [expr {min($x1, $u1)}]
      set y1 [expr {min($y1, $v1)}]
      set x2 [expr {max($x2, $u2)}]
      set y2 [expr {max($y2, $v2)}]
    }
    set wire [ord::dbu_to_microns [expr {$x2 - $x1 + $y2 - $y1}]]
    set name [lindex $cells 0]
    if {$loads > $fanout} {
      lappend kept [list $name $setup "fanout $loads loads"]
      continue
    }
    if {$wire > $span} {
      lappend kept [list $name $setup [format "wire %.0f um" $wire]]
      continue
    }
    foreach net $outputs {
      dict set merged_into [$net getName] $root
    }
    foreach cell $cells {
      dict set claimed $cell 1
    }
    dict set loads_of $root $loads
    dict set box_of $root [list $x1 $y1 $x2 $y2]
    lappend idle $cells
    incr removed [llength $cells]
    lappend kept [list $name $setup removed]
  }

  set out [open $report w]
  puts $out [join {cell setup_ns limit} \t]
  foreach entry [lsort -index 0 $kept] {
    lassign $entry name setup limit
    puts $out [format "%s\t%.3f\t%s" $name $setup $limit]
  }
  close $out
  puts "buffers: $removed idle repair cells in [llength $idle] groups, of [llength $kept] with $setup_slack ns of setup slack"
  return $idle
}

# Buffers go by remove_buffers, which strips every buffer, clock
# trees too, when it is given no names. An inverter's loads move to
# its input net, and the inverters behind it go with it.
proc remove_idle_cells {groups} {
  set block [ord::get_db_block]
  set buffers {}
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend buffers [lindex $group 0]
      continue
    }
    set first [$block findInst [lindex $group 0]]
    lassign [cell_pins $first] input output
    set source [$input getNet]
    set middle [$output getNet]
    foreach name [lrange $group 1 end] {
      set inst [$block findInst $name]
      lassign [cell_pins $inst] load_input load_output
      set net [$load_output getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $source
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
}
