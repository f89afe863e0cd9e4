# ---------------------------------------------------------------
# eco1_route.tcl : routes ECO 1's touched nets, all else held
# ---------------------------------------------------------------

# The router rips up and moves neighbouring wires and clock trunks of
# any net it may touch, whatever their wire type. In this scratch
# session every net but the touched ones becomes a special net whose
# wiring is fixed shapes, so that only the touched nets are routed.
# Their wiring is then spliced into the connected DEF
# (scripts/splice_def_nets.py), and the held nets keep their released
# wires exactly.
set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_libs  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level/settings.tcl
source tools/layout.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_libs/sg13g2_sram/lef/$master.lef
}
foreach block_master $block_masters {
  read_lef build/$block_master/$block_master.lef
}
read_def $build_dir/7_eco1_connected.def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set touched {}
set branches [dict create]
set changes [open $build_dir/eco1_changes.txt]
while {[gets $changes line] >= 0} {
  switch -- [lindex $line 0] {
    net    { lappend touched [lindex $line 1] }
    branch { dict lappend branches [lindex $line 1] [lindex $line 2] }
  }
}
close $changes

# ---------------------------------------------------------------
# Branches
# ---------------------------------------------------------------
# A net that gained pins keeps its released wiring, which the DEF
# holds. Here that wiring becomes a held copy under a name of its own,
# so that every other route keeps clear of it, and the net's old pins
# go with the copy. One straight piece of the old wiring on Metal2 or Metal3,
# the nearest to the new pins, is left out of the copy and stands as a
# pin of the net, trimmed at both ends clear of the copy's vias. The
# router then joins the new pins to that piece.
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc copy_shape {swire shape} {
  if {[$shape isVia]} {
    lassign [$shape getViaXY] x y
    if {[$shape getTechVia] ne "NULL"} {
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getVia] $x $y NONE
    }
  } else {
    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
      [$shape xMax] [$shape yMax] NONE
  }
}

set trim [ord::microns_to_dbu 0.6]
set shortest [ord::microns_to_dbu 2.0]
dict for {name pins} $branches {
  set net [$block findNet $name]
  set sum_x 0
  set sum_y 0
  set new_count 0
  set old_iterms {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin in $pins} {
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr new_count
    } else {
      lappend old_iterms $iterm
    }
  }
  if {$new_count != [llength $pins]} { error "eco1: net $name lacks its new pins" }
  set x [expr {$sum_x / $new_count}]
  set y [expr {$sum_y / $new_count}]

  # The anchor piece
  set wire [$net getWire]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set best ""
  set index 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr index
    if {[$shape isVia]} { continue }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {Metal2 Metal3}} { continue }
    set long [expr {max([$shape getDX], [$shape getDY])}]
    if {$long < $shortest} { continue }
    set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$best eq ""} { error "eco1: net $name has no piece on Metal2 or Metal3 to branch from" }
  lassign $best distance anchor layer x1 y1 x2 y2

  set held [odb::dbNet_create $block ${name}__held]
  $held setSpecial
  foreach iterm $old_iterms {
    $iterm disconnect
    $iterm connect $held
  }
  set swire [odb::dbSWire_create $held ROUTED]
  set index 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr index
    if {$index != $anchor} { copy_shape $swire $shape }
  }
  odb::dbWire_destroy $wire

  if {$x2 - $x1 > $y2 - $y1} {
    set x1 [expr {$x1 + $trim}]
    set x2 [expr {$x2 - $trim}]
  } else {
    set y1 [expr {$y1 + $trim}]
    set y2 [expr {$y2 - $trim}]
  }
  set bterm [odb::dbBTerm_create $net ${name}__anchor]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  lappend touched $name
  puts [format "eco1: branch of %s to %d pins from its %s at (%.2f %.2f) to (%.2f %.2f)" $name \
    [llength $pins] $layer [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}

# ---------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[$net getName] in $touched} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      copy_shape $swire $shape
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco1: $held nets held with $held_shapes shapes, [llength $touched] nets to route"

# ---------------------------------------------------------------
# Route
# ---------------------------------------------------------------
# The touched nets stay on Metal2 and Metal3, with Metal1 for pin
# access, so that Metal4 and above keep every shape of release 1.0.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal Metal2-Metal3
global_route -congestion_iterations 100 -congestion_report_file $build_dir/7_eco1_congestion.rpt
route_details_without_diodes $build_dir/7_eco1_drc.rpt $route_time_limit
check_antennas -report_file $build_dir/7_eco1_antenna.rpt

# Only the touched nets' wiring is read back. The held shapes go, since
# DEF can't write a special wire of odd width, as some pin patches are.
foreach net [$block getNets] {
  if {[$net getName] in $touched || [$net getSigType] in {POWER GROUND}} { continue }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
foreach name [dict keys $branches] {
  odb::dbBTerm_destroy [$block findBTerm ${name}__anchor]
}
write_def $build_dir/7_eco1_routed_nets.def
