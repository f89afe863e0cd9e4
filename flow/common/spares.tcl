# ---------------------------------------------------------------
# spares.tcl : spare groups and input antenna diodes
# ---------------------------------------------------------------

set spare_cells {
  tie  sg13g2_tielo
  nand sg13g2_nand2_2
  nor  sg13g2_nor2_2
  flop sg13g2_sdfrbpq_1
}

# Grid points lie in rows $row_pitch apart, $group_pitch apart along
# a row, and every other row is offset by half a pitch, so that no
# point of the core is farther than about 80 um from a group. A row
# whose last point leaves more than half a pitch to the core edge
# gets one more point at the edge. A point that falls on a macro
# moves out across its nearest edge that faces the core, or is
# dropped when that edge is farther than $reach. With
# spare_grid_strip set, the grid stops at the lowest of the level's
# blocks, so that the top's grid covers its strip alone.
proc spare_grid_points {row_pitch group_pitch reach halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set llx [ord::dbu_to_microns [$core xMin]]
  set lly [ord::dbu_to_microns [$core yMin]]
  set urx [ord::dbu_to_microns [$core xMax]]
  set ury [ord::dbu_to_microns [$core yMax]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {$::spare_grid_strip && [[$inst getMaster] getName] in $::block_masters} {
      set ury [expr {min($ury, [ord::dbu_to_microns [$box yMin]])}]
    }
    lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] \
                        [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
                        [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] \
                        [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }

  # Hard placement blockages hold no cells, so they count as macros.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }

  set points {}
  set row 0
  for {set y [expr {$lly + $row_pitch / 2.0}]} {$y < $ury} {set y [expr {$y + $row_pitch}]} {
    set offset [expr {$row % 2 ? 0.0 : $group_pitch / 2.0}]
    set xs {}
    for {set x [expr {$llx + $offset}]} {$x <= $urx} {set x [expr {$x + $group_pitch}]} {
      lappend xs $x
    }
    if {$urx - [lindex $xs end] > $group_pitch / 2.0} { lappend xs $urx }
    foreach x $xs {
      set point [list $x $y]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} { continue }
        set best ""
        foreach {distance moved} [list \
            [expr {$x - $x1}] [list $x1 $y] [expr {$x2 - $x}] [list $x2 $y] \
            [expr {$y - $y1}] [list $x $y1] [expr {$y2 - $y}] [list $x $y2]] {
          lassign $moved mx my
          if {$mx < $llx || $mx > $urx || $my < $lly || $my > $ury} { continue }
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $moved] }
        }
        if {$best eq "" || [lindex $best 0] > $reach} {
          set point ""
        } else {
          set point [lindex $best 1]
        }
        break
      }
      if {$point ne ""} { lappend points $point }
    }
    incr row
  }
  return $points
}

# Flip-flops that global placement left farther than $limit from
# every point, as in the side margins or at the core edge beside a
# macro, get points of their own. Each new point stands on one of
# them: of those that reach the lowest one left, the one that reaches
# the most of the rest.
# Every sequential master counts here, the SRAMs too.
proc spare_gap_points {points limit} {
  set block [ord::get_db_block]
  set limit_squared [expr {$limit * $limit}]
  set far {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} { continue }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set near 0
    foreach point $points {
      lassign $point px py
      if {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y) <= $limit_squared} {
        set near 1
        break
      }
    }
    if {!$near} { lappend far [list $x $y] }
  }

  set added {}
  set far [lsort -real -index 1 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] low_x low_y
    set nearby {}
    foreach flop $far {
      lassign $flop x y
      if {($x - $low_x) * ($x - $low_x) + ($y - $low_y) * ($y - $low_y) <= 4 * $limit_squared} {
        lappend nearby $flop
      }
    }
    set best ""
    set best_count 0
    foreach candidate $nearby {
      lassign $candidate cx cy
      if {($cx - $low_x) * ($cx - $low_x) + ($cy - $low_y) * ($cy - $low_y) > $limit_squared} { continue }
      set count 0
      foreach flop $nearby {
        lassign $flop x y
        if {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy) <= $limit_squared} { incr count }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    lappend added $best
    lassign $best bx by
    set left {}
    foreach flop $far {
      lassign $flop x y
      if {($x - $bx) * ($x - $bx) + ($y - $by) * ($y - $by) > $limit_squared} { lappend left $flop }
    }
    set far $left
  }
  return $added
}

# With no grid, a greedy cover places the groups. Candidate points lie
# on a square grid $step apart, on a row, outside every block (widened
# by $halo) and hard placement blockage, within $limit of some flip-flop (the
# kit's flip-flop cells, not the blocks or latches) that no point of
# $points reaches yet. Each round takes the candidate that reaches the
# most flip-flops not yet reached (lazily: a candidate's count is
# recomputed only when it heads the list), until every flip-flop is
# reached. A flip-flop that global placement left over a block counts
# at the block's nearest edge, where legalization puts it. Flip-flops
# are binned by $limit so that a candidate looks only at the nine bins
# around it. A $reach below $limit makes a candidate reach only that
# far, so that its group still reaches after legalization moves it.
proc spare_cover_points {points limit step halo {reach ""}} {
  if {$reach eq ""} { set reach $limit }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set llx [ord::dbu_to_microns [$core xMin]]
  set lly [ord::dbu_to_microns [$core yMin]]
  set urx [ord::dbu_to_microns [$core xMax]]
  set ury [ord::dbu_to_microns [$core yMax]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] \
                        [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
                        [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] \
                        [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }

  # Row spans by row index, so that a candidate stands where cells go
  set rows [$block getRows]
  set row_height [ord::dbu_to_microns [[[lindex $rows 0] getSite] getHeight]]
  set spans [dict create]
  foreach row $rows {
    set box [$row getBBox]
    set index [expr {int(floor(([ord::dbu_to_microns [$box yMin]] - $lly) / $row_height + 0.5))}]
    dict lappend spans $index [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }

  set limit_squared [expr {$limit * $limit}]
  set flops {}
  set bins [dict create]
  set projected 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { continue }
    if {[string match spare_* [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    # Over a block (repeated, for abutting boxes): to its nearest edge
    for {set pass 0} {$pass < 3} {incr pass} {
      set moved 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} { continue }
        set best ""
        foreach {distance mx my} [list [expr {$x - $x1}] [expr {$x1 - 0.5}] $y \
                                       [expr {$x2 - $x}] [expr {$x2 + 0.5}] $y \
                                       [expr {$y - $y1}] $x [expr {$y1 - 0.5}] \
                                       [expr {$y2 - $y}] $x [expr {$y2 + 0.5}]] {
          if {$mx < $llx || $mx > $urx || $my < $lly || $my > $ury} { continue }
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $mx $my] }
        }
        if {$best ne ""} {
          lassign $best - x y
          set moved 1
        }
        break
      }
      if {!$moved} { break }
      if {$pass == 0} { incr projected }
    }
    set near 0
    foreach point $points {
      lassign $point px py
      if {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y) <= $limit_squared} {
        set near 1
        break
      }
    }
    if {$near} { continue }
    set index [llength $flops]
    lappend flops [list $x $y]
    dict lappend bins "[expr {int(floor($x / $limit))}],[expr {int(floor($y / $limit))}]" $index
  }

  # Candidates: grid points around each flip-flop, kept once
  set reach_squared [expr {$reach * $reach}]
  set span [expr {int(ceil($reach / $step))}]
  set seen [dict create]
  foreach flop $flops {
    lassign $flop x y
    set gx [expr {int(round($x / $step))}]
    set gy [expr {int(round($y / $step))}]
    for {set i [expr {$gx - $span}]} {$i <= $gx + $span} {incr i} {
      for {set j [expr {$gy - $span}]} {$j <= $gy + $span} {incr j} {
        dict set seen "$i,$j" 1
      }
    }
  }
  set candidates {}
  foreach key [dict keys $seen] {
    lassign [split $key ,] i j
    set cx [expr {$i * $step}]
    set cy [expr {$j * $step}]
    if {$cx < $llx || $cx > $urx || $cy < $lly || $cy > $ury} { continue }
    set inside 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} { set inside 1; break }
    }
    if {$inside} { continue }
    set index [expr {int(floor(($cy - $lly) / $row_height))}]
    if {![dict exists $spans $index]} { continue }
    set on_row 0
    foreach span [dict get $spans $index] {
      lassign $span x1 x2
      if {$cx >= $x1 && $cx <= $x2} { set on_row 1; break }
    }
    if {!$on_row} { continue }
    set reached {}
    set bx [expr {int(floor($cx / $limit))}]
    set by [expr {int(floor($cy / $limit))}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
      for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
        if {![dict exists $bins "$i,$j"]} { continue }
        foreach index [dict get $bins "$i,$j"] {
          lassign [lindex $flops $index] x y
          if {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy) <= $reach_squared} {
            lappend reached $index
          }
        }
      }
    }
    if {[llength $reached]} { lappend candidates [list [llength $reached] $cx $cy $reached] }
  }

  # Lazy greedy cover
  set left [dict create]
  for {set index 0} {$index < [llength $flops]} {incr index} { dict set left $index 1 }
  set candidates [lsort -integer -decreasing -index 0 $candidates]
  set added {}
  while {[dict size $left] && [llength $candidates]} {
    lassign [lindex $candidates 0] count cx cy reached
    set still {}
    foreach index $reached {
      if {[dict exists $left $index]} { lappend still $index }
    }
    set candidates [lrange $candidates 1 end]
    if {![llength $still]} { continue }
    set next [expr {[llength $candidates] ? [lindex $candidates 0 0] : 0}]
    if {[llength $still] >= $next} {
      lappend added [list $cx $cy]
      foreach index $still { dict unset left $index }
    } else {
      set entry [list [llength $still] $cx $cy $still]
      set at [lsearch -bisect -integer -decreasing -index 0 $candidates [llength $still]]
      set candidates [linsert $candidates [expr {$at + 1}] $entry]
    }
  }
  puts "spares: [llength $added] cover points for [llength $flops] flip-flops out of reach\
        ($projected over a block), from [dict size $seen] grid points"
  if {[dict size $left]} {
    set first [lindex $flops [lindex [dict keys $left] 0]]
    puts "spares: [dict size $left] flip-flops reached by no candidate point (first at $first)"
  }
  return $added
}

# Whether the greedy cover places the groups
proc spare_cover {} {
  return [expr {!$::spare_grid && [info exists ::spare_cover_step] && $::spare_cover_step > 0}]
}

proc insert_spare_groups {clock_port row_pitch group_pitch reach halo} {
  if {[spare_cover]} {
    set ::spare_cover_halo $halo
    set points [spare_cover_points {} $::spare_cover_limit $::spare_cover_step $halo]
    return [place_spare_groups $clock_port $points 0]
  }
  set points {}
  if {$::spare_grid} {
    set points [spare_grid_points $row_pitch $group_pitch $reach $halo]
  }
  set gaps [spare_gap_points $points $::spare_gap_limit]
  puts "spares: [llength $points] grid points, [llength $gaps] added beside far flip-flops"
  return [place_spare_groups $clock_port [concat $points $gaps] 0]
}

# After legalization, a flip-flop still beyond the limit from every
# group's centre gets one more group beside it.
proc insert_gap_groups {clock_port} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} { continue }
    lassign [$inst getLocation] x y
    dict lappend members $group [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set centres {}
  dict for {group places} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    lappend centres [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  }
  if {[spare_cover]} {
    set gaps [spare_cover_points $centres $::spare_gap_limit $::spare_cover_step $::spare_cover_halo \
                $::spare_gap_reach]
  } else {
    set gaps [spare_gap_points $centres $::spare_gap_limit]
  }
  puts "spares: [llength $gaps] groups added after legalization"
  set first [expr {[lindex [lsort -integer [dict keys $members]] end] + 1}]
  return [place_spare_groups $clock_port $gaps $first]
}

# Each group holds a scan flip-flop, two gates and a tie cell, with
# every input on the tie. The flip-flop is clocked by the level's
# clock so that the tree reaches it. The gates and the tie are kept
# from repair by dont_touch; the flip-flop is not, since a dont_touch
# sink stops the tree builder.
proc place_spare_groups {clock_port points first} {
  global spare_cells
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set group $first
  foreach point $points {
    lassign $point x y
    set width 0
    dict for {role master} $spare_cells { incr width [[$db findMaster $master] getWidth] }
    set x [expr {max([$core xMin], min([$core xMax] - $width, [ord::microns_to_dbu $x] - $width / 2))}]
    set y [expr {[$core yMin] + (([ord::microns_to_dbu $y] - [$core yMin]) / $row_height) * $row_height}]
    set y [expr {min($y, [$core yMax] - $row_height)}]

    set low [odb::dbNet_create $block spare_${group}_low]
    dict for {role master} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$role]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$role eq "tie"} { $iterm connect $low }
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm getSigType] eq "SIGNAL"} {
          $iterm connect $low
        }
      }
      if {$role ne "flop"} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    incr group
  }
  puts "spares: [expr {$group - $first}] groups of [dict size $spare_cells] cells"
  return [expr {$group - $first}]
}

# Once legalized, the groups are held where they stand, since later
# legalization moved them up to 40 um from the flip-flops they serve.
proc hold_spare_groups {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "spares: $count instances held in place"
}

# One sg13g2_antennanp beside each input pin, so that the top's wires
# into the block are protected whatever their length. The clock pin
# gets none, because the tree builder takes a diode on its net for a
# sink and moves it to a leaf. The abstract's antenna figures stand in
# for it at the top.
proc insert_input_diodes {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq $::clock_port} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, [$box yMin]))}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set name antenna_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    $inst setDoNotTouch 1
    incr count
  }
  puts "diodes: $count input pins"
  return $count
}
