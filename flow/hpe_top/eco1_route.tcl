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
set changes [open $build_dir/eco1_changes.txt]
while {[gets $changes line] >= 0} {
  if {[lindex $line 0] eq "net"} { lappend touched [lindex $line 1] }
}
close $changes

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
