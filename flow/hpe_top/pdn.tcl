# ---------------------------------------------------------------
# pdn.tcl : top ring, straps and supply taps
# ---------------------------------------------------------------

set stage_input 1_floorplan
source flow/common/setup.tcl
source flow/common/report.tcl

# ---------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Strap offset
# ---------------------------------------------------------------
# The TopMetal2 straps are counted from the core's south edge, so
# their offset follows the strip, which ends at the partitions.
set block [ord::get_db_block]
set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} { continue }
  set y [[$inst getBBox] yMin]
  if {$strip_top eq "" || $y < $strip_top} { set strip_top $y }
}
set strip_height [ord::dbu_to_microns [expr {$strip_top - [[$block getCoreArea] yMin]}]]
set top2_offset  [expr {round(fmod($strip_height + $top2_part_offset, $top2_pitch) / 0.005) * 0.005}]

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------
# The ring and the TopMetal2 straps span the die; TopMetal2 is for
# supply only. TopMetal1 straps feed the rows of the strip, the
# margins and the channels.
# The grid counts the ring's offsets from the rows, which end below the
# core's north edge since the core holds whole rows, while the north
# partitions reach that edge. The north side's offset counts from the
# partitions' north edge, so that the ring stands $ring_offset outside
# every partition and draws no TopMetal2 over a partition's fill. The
# offsets are given west, south, east, north.
set core_box   [$block getCoreArea]
set north_edge [$core_box yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} { continue }
  set north_edge [expr {max($north_edge, [[$inst getBBox] yMax])}]
}
set ring_north [expr {$ring_offset + [ord::dbu_to_microns [expr {$north_edge - [$core_box yMax]}]]}]
puts [format "ring: north side %.2f um above the rows, %.2f um above the partitions" \
  $ring_north [expr {$ring_north - [ord::dbu_to_microns [expr {$north_edge - [$core_box yMax]}]]}]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets [list $ring_offset $ring_offset $ring_offset $ring_north]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {offset count first} [list $top1_west_offset $top1_west_count GROUND \
                                   $top1_east_offset $top1_east_count $top1_east_first] {
  add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset $offset -number_of_straps $count -starts_with $first -extend_to_core_ring
}
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
  -offset $top2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------
# Partition and SRAM grids
# ---------------------------------------------------------------
# A partition's supply pins are its TopMetal1 straps, which the
# TopMetal2 straps cross.
define_pdn_grid -name parts -macro -cells $block_masters -voltage_domains CORE
add_pdn_connect -grid parts -layers {TopMetal1 TopMetal2}

define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width $strap5_width -pitch $strap5_sram_pitch \
  -offset [expr {$strap5_sram_pitch / 2}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

set tech  [ord::get_db_tech]
set top1  [$tech findLayer TopMetal1]
set top2  [$tech findLayer TopMetal2]
set die   [$block getDieArea]

# ---------------------------------------------------------------
# Ring sides and straps
# ---------------------------------------------------------------
# TopMetal2 boxes of each net: the ring's north and south sides span
# the die, the straps the core.
set sides  [dict create]
set straps [dict create]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top2} { continue }
      lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  set ring {}
  foreach box $boxes {
    if {[lindex $box 2] - [lindex $box 0] >= 0.9 * [$die dx]} { lappend ring $box }
  }
  set ring [lsort -integer -index 1 $ring]
  if {[llength $ring] < 2} { error "no ring on TopMetal2 for $net_name" }
  dict set sides $net_name [list [lindex $ring 0] [lindex $ring end]]
  dict set straps $net_name $boxes
}

# Via arrays between a TopMetal1 strap and a TopMetal2 ring side or
# strap, as the grid generator made them
proc top_via {width height} {
  foreach via [[ord::get_db_block] getVias] {
    if {[string match "via6_7_${width}_${height}_*" [$via getName]]} { return $via }
  }
  error "no TopVia2 array of $width x $height nm in the grid"
}
set strap_width [ord::microns_to_dbu $top1_width]
set ring_via    [top_via $strap_width [ord::microns_to_dbu $ring_width]]
set strap_via   [top_via $strap_width [ord::microns_to_dbu $top2_width]]

# ---------------------------------------------------------------
# Feeds into the partitions
# ---------------------------------------------------------------
# A partition's TopMetal1 pins end 7.34 um inside its edge and the
# top's straps stop at its halo, so nothing joined them, and the
# current ran from the taps round the ring's corners. TopMetal1 feeds
# on each pin's own line join it to the top's strap below it in the
# strip, to the pin across the channel, and to its own net's ring side
# in the north.
proc partition_pins {inst layer} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    set net [[$inst findITerm [$mterm getName]] getNet]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} { continue }
        set x1 [$geometry xMin]
        set x2 [$geometry xMax]
        set y1 [$geometry yMin]
        set y2 [$geometry yMax]
        if {[$inst getOrient] in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
        }
        if {[$inst getOrient] in {MX R180}} {
          lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
        }
        # A pin is drawn in several boxes on one line; keep its extent.
        set key [$net getName],$x1
        set y1 [expr {[$box yMin] + $y1}]
        set y2 [expr {[$box yMin] + $y2}]
        if {[dict exists $pins $key]} {
          lassign [dict get $pins $key] name px1 py1 px2 py2
          set y1 [expr {min($y1, $py1)}]
          set y2 [expr {max($y2, $py2)}]
        }
        dict set pins $key [list [$net getName] [expr {[$box xMin] + $x1}] $y1 [expr {[$box xMin] + $x2}] $y2]
      }
    }
  }
  return [dict values $pins]
}

proc add_feed {net_name layer x1 y1 x2 y2} {
  set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  return $swire
}

# The south row's pins, by x, face the strip and the channel; the north
# row's face the channel and the ring.
set south_pins {}
set north_pins [dict create]
set row_split [expr {[$die yMin] + [$die dy] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} { continue }
  foreach pin [partition_pins $inst $top1] {
    if {[[$inst getBBox] yMin] < $row_split} {
      lappend south_pins $pin
    } else {
      dict set north_pins [lindex $pin 1] $pin
    }
  }
}

# TopVia2 arrays that the grid generator placed, by net and centre
set vias [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL" &&
          [string match via6_7_* [[$wire getBlockVia] getName]]} {
        dict set vias $net_name,[$wire xCenter],[$wire yCenter] 1
      }
    }
  }
}

set overlap [ord::microns_to_dbu 2.0]
set feeds 0
foreach pin $south_pins {
  lassign $pin net_name x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]

  # Strip: down to the end of the top's strap on the same line
  set strap_top {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top1} { continue }
      if {[$wire xMin] != $x1 || [$wire xMax] != $x2 || [$wire yMax] > $y1} { continue }
      if {$strap_top eq "" || [$wire yMax] > $strap_top} { set strap_top [$wire yMax] }
    }
  }
  if {$strap_top eq ""} { error "no top strap of $net_name below the partition pin at x [ord::dbu_to_microns $x]" }
  add_feed $net_name $top1 $x1 [expr {$strap_top - $overlap}] $x2 [expr {$y1 + $overlap}]
  incr feeds

  # Channel: up to the north row's pin on the same line, with vias to
  # the channel's TopMetal2 strap of the same net
  if {![dict exists $north_pins $x1]} { error "no north partition pin above x [ord::dbu_to_microns $x]" }
  lassign [dict get $north_pins $x1] north_net nx1 ny1 nx2 ny2
  if {$north_net ne $net_name} { error "pins at x [ord::dbu_to_microns $x] are $net_name and $north_net" }
  set swire [add_feed $net_name $top1 $x1 [expr {$y2 - $overlap}] $x2 [expr {$ny1 + $overlap}]]
  foreach box [dict get $straps $net_name] {
    lassign $box sx1 sy1 sx2 sy2
    if {$sx1 > $x1 || $sx2 < $x2 || $sy1 < $y2 || $sy2 > $ny1} { continue }
    set y [expr {($sy1 + $sy2) / 2}]
    if {![dict exists $vias $net_name,$x,$y]} {
      odb::dbSBox_create $swire $strap_via $x $y STRIPE
    }
  }
  incr feeds
}

# North: up to the net's own ring side, under the other net's side
dict for {x1 pin} $north_pins {
  lassign $pin net_name x1 y1 x2 y2
  lassign [lindex [dict get $sides $net_name] 1] rx1 ry1 rx2 ry2
  set swire [add_feed $net_name $top1 $x1 [expr {$y2 - $overlap}] $x2 $ry2]
  odb::dbSBox_create $swire $ring_via [expr {($x1 + $x2) / 2}] [expr {($ry1 + $ry2) / 2}] STRIPE
  incr feeds
}
puts "feeds: $feeds TopMetal1 feeds into [llength $south_pins] south and [dict size $north_pins] north partition pins"

# ---------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------
# Each rail is fed at six taps on the ring's TopMetal2 sides, three
# on the north and three on the south, for the drop analysis.
set half_tap [expr {[ord::microns_to_dbu $tap_length] / 2}]
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setSigType $type
  $bterm setIoType INOUT
  foreach side [dict get $sides $net_name] {
    lassign $side sx1 y1 sx2 y2
    foreach fraction $tap_fractions {
      set x [expr {[$die xMin] + round($fraction * [$die dx])}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top2 [expr {$x - $half_tap}] $y1 [expr {$x + $half_tap}] $y2
      $pin setPlacementStatus FIRM
    }
  }
}

save_stage 2_pdn
