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
# A net that gained pins is routed here from one old pin, the nearest
# to its new ones, to them. Its other pins leave it for this session,
# and its released wiring, which the DEF keeps, is left out here.
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

dict for {name pins} $branches {
  set net [$block findNet $name]
  set sum_x 0
  set sum_y 0
  set new_iterms {}
  set old_iterms {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin in $pins} {
      lappend new_iterms $iterm
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    } else {
      lappend old_iterms $iterm
    }
  }
  if {[llength $new_iterms] != [llength $pins]} { error "eco1: net $name lacks its new pins" }
  set x [expr {$sum_x / [llength $new_iterms]}]
  set y [expr {$sum_y / [llength $new_iterms]}]
  set anchor ""
  foreach iterm $old_iterms {
    lassign [iterm_centre $iterm] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$anchor eq "" || $distance < [lindex $anchor 0]} { set anchor [list $distance $iterm] }
  }
  foreach iterm $old_iterms {
    if {$iterm ne [lindex $anchor 1]} { $iterm disconnect }
  }
  odb::dbWire_destroy [$net getWire]
  lappend touched $name
  puts "eco1: branch of $name from [[[lindex $anchor 1] getInst] getName] to [llength $pins] pins"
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
route_details $build_dir/7_eco1_drc.rpt $route_time_limit
check_antennas -report_file $build_dir/7_eco1_antenna.rpt

# Only the touched nets' wiring is read back. The held shapes go, since
# DEF can't write a special wire of odd width, as some pin patches are.
foreach net [$block getNets] {
  if {[$net getName] in $touched || [$net getSigType] in {POWER GROUND}} { continue }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $build_dir/7_eco1_routed_nets.def
