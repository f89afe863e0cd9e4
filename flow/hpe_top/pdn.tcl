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
# Core grid
# ---------------------------------------------------------------
# The ring and the TopMetal2 straps span the die; TopMetal2 is for
# supply only. TopMetal1 straps feed the rows of the strip, the
# margins and the channels.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset [expr {$top1_pitch / 2}] -extend_to_core_ring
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

# ---------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------
# Each rail is fed at six taps on the ring's TopMetal2 sides, three
# on the north and three on the south, for the drop analysis.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set half_tap [expr {[ord::microns_to_dbu $tap_length] / 2}]
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set sides {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer} { continue }
      if {[$wire getDX] < 0.9 * [$die dx]} { continue }
      lappend sides [list [$wire yMin] [$wire yMax]]
    }
  }
  set sides [lsort -integer -index 0 $sides]
  if {[llength $sides] < 2} { error "no ring on TopMetal2 for $net_name" }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setSigType $type
  $bterm setIoType INOUT
  foreach side [list [lindex $sides 0] [lindex $sides end]] {
    lassign $side y1 y2
    foreach fraction $tap_fractions {
      set x [expr {[$die xMin] + round($fraction * [$die dx])}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $half_tap}] $y1 [expr {$x + $half_tap}] $y2
      $pin setPlacementStatus FIRM
    }
  }
}

save_stage 2_pdn
