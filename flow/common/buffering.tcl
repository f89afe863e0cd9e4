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
# Timing-driven global placement already buffers these nets. Its
# buffers and inverter pairs are told from the netlist's own cells by
# name; port buffers stay.
proc repair_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { return 0 }
  if {[string match sg13g2_buf* $master]} { return 1 }
  if {[string match sg13g2_inv* $master]} {
    return [regexp {^(rebuffer|fanout|load_slew|max_length|wire|split)[0-9_]+$} [$inst getName]]
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The net above any repair cells that drive $net
proc source_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![repair_cell $driver]} { return $net }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

# Nets of the synchronized resets: every net whose cone of repair
# cells reaches more reset pins than the fanout limit. The port nets
# of scan enable and test mode follow, each behind its port buffer
# where it has one.
proc control_nets {ports fanout} {
  set block [ord::get_db_block]
  set resets {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    dict incr resets [source_net [$iterm getNet]]
  }
  set nets {}
  dict for {net count} $resets {
    if {$count > $fanout} { lappend nets $net }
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
  }
  return $nets
}

# Every repair cell below $net goes, and its sinks join $net. Each
# sink must lie behind an even number of inverters.
proc strip_net_buffers {net} {
  set sinks {}
  set cells {}
  set level [list $net 0]
  while {[llength $level]} {
    set next {}
    foreach {current parity} $level {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![repair_cell $inst]} {
          if {$parity} { error "trees: [[$iterm getInst] getName] sees [$net getName] inverted" }
          lappend sinks $iterm
          continue
        }
        lappend cells $inst
        set inverts [string match sg13g2_inv* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet] [expr {$parity ^ $inverts}]
          }
        }
      }
    }
    set level $next
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $cells {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach cell_net $nets {
      if {[llength [$cell_net getITerms]] == 0 && [llength [$cell_net getBTerms]] == 0} {
        odb::dbNet_destroy $cell_net
      }
    }
  }
  return [llength $cells]
}

# The sinks are grouped by placement, a buffer goes to each group's
# centroid, and the buffers are grouped the same way, level by level,
# up to a single root buffer that the original driver keeps. The nets
# below the root are returned, so that repair can be kept off them.
proc build_control_tree {net buffers fanout max_levels} {
  set block [ord::get_db_block]
  set root_name [$net getName]
  set stripped [strip_net_buffers $net]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend points [pin_point $iterm] }
  }
  set sinks [llength $points]
  if {$sinks <= $fanout} {
    puts "trees: $root_name has $sinks sinks and keeps its driver"
    return {}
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
      set group_net [odb::dbNet_create $block $name]
      set location [centroid $group]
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

  puts [format "trees: %s %d sinks, %d placement buffers taken out, buffers by level %s, %d levels, longest wire %.0f um" \
          $root_name $sinks $stripped [join $counts " + "] [llength $counts] $longest]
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
# groups of $fanout, and each group gets one cell at its centroid. The
# cells already there are reused first. Ties that drive a port keep
# their nets as they are. Repair gives every tied pin its own cell
# again unless the net is under dont_touch.
proc share_tie_cells {master_name fanout} {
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

  set groups [group_by_place $points $fanout]
  set tie_nets {}
  set index 0
  foreach group $groups {
    if {$index < [llength $ties]} {
      set tie [lindex $ties $index]
      set tie_net [[$tie findITerm $output_pin] getNet]
      if {$tie_net eq "NULL"} {
        set tie_net [odb::dbNet_create $block tie_share_[incr ::tie_share_count]]
        [$tie findITerm $output_pin] connect $tie_net
      }
    } else {
      set name tie_share_[incr ::tie_share_count]
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block $name]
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
# Repair leaves buffers on paths that keep ample slack and in series
# on one net. One goes when its output keeps $setup_slack of setup
# slack and more hold slack than its own delay, and when the net it
# merges into stays within $fanout loads and $span um. Buffers at
# ports stay, since sign-off wants one between every port and its
# logic, and so do buffers into macros, because the SRAMs' pins have a
# slew limit of 0.6 ns and their own hold. Every repair buffer with
# that slack is written to $report with the limit that keeps it, or
# "removed". The names are returned for remove_buffers, which strips
# every buffer, clock trees too, when it is given no names.
proc find_idle_buffers {setup_slack hold_slack fanout span report} {
  set block [ord::get_db_block]
  set candidates {}
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(rebuffer|fanout|load_slew|max_length|wire|split|hold)[0-9_]+$} $name]} { continue }
    if {![regexp {^(sg13g2_buf|sg13g2_dlygate)} [[$inst getMaster] getName] -> family]} { continue }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$input eq "" || $input eq "NULL" || $output eq "" || [$output getNet] eq "NULL"} { continue }
    if {[$input getSigType] ne "SIGNAL"} { continue }
    set pin [get_pins -quiet $name/[[$output getMTerm] getName]]
    if {$pin eq ""} { continue }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_slack} { continue }
    set hold [get_property $pin slack_min]

    set limit ""
    if {[$inst isDoNotTouch]} {
      set limit dont_touch
    } elseif {[llength [$input getBTerms]] || [llength [[$output getNet] getBTerms]]} {
      set limit port
    } elseif {$hold < [dict get $hold_slack $family]} {
      set limit [format "hold %.3f ns" $hold]
    } else {
      foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getInst] isBlock]} { set limit macro }
      }
    }
    if {$limit ne ""} {
      lappend kept [list $name $setup $limit]
      continue
    }
    lappend candidates [list $setup $name $input [$output getNet]]
  }

  # Most slack first. Each removal merges the output net into the
  # input net, so later candidates count the merged loads.
  set merged_into {}
  set net_loads {}
  set net_boxes {}
  set idle {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate setup name input output
    foreach net [list $input $output] {
      set key [$net getName]
      if {[dict exists $net_loads $key]} { continue }
      set loads [llength [$net getBTerms]]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      dict set net_loads $key [expr {max($loads, 1)}]
      dict set net_boxes $key [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    set root [$input getName]
    while {[dict exists $merged_into $root]} { set root [dict get $merged_into $root] }
    set leaf [$output getName]
    set loads [expr {[dict get $net_loads $root] - 1 + [dict get $net_loads $leaf]}]
    lassign [dict get $net_boxes $root] x1 y1 x2 y2
    lassign [dict get $net_boxes $leaf] u1 v1 u2 v2
    set box [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
    set wire [ord::dbu_to_microns [expr {[lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]}]]
    if {$loads > $fanout} {
      lappend kept [list $name $setup "fanout $loads loads"]
      continue
    }
    if {$wire > $span} {
      lappend kept [list $name $setup [format "wire %.0f um" $wire]]
      continue
    }
    dict set merged_into $leaf $root
    dict set net_loads $root $loads
    dict set net_boxes $root $box
    lappend idle $name
    lappend kept [list $name $setup removed]
  }

  set out [open $report w]
  puts $out [join {buffer setup_ns limit} \t]
  foreach entry [lsort -index 0 $kept] {
    lassign $entry name setup limit
    puts $out [format "%s\t%.3f\t%s" $name $setup $limit]
  }
  close $out
  puts "buffers: [llength $idle] idle repair buffers of [llength $kept] with $setup_slack ns of setup slack"
  return $idle
}
