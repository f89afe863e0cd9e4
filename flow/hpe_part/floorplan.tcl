# ---------------------------------------------------------------
# floorplan.tcl : partition outline, banks and pins
# ---------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/report.tcl

# ---------------------------------------------------------------
# Core size
# ---------------------------------------------------------------
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_*df* [$master getName]]} { incr flop_count }
}

set placed_area [expr {$cell_area * (1 + $layout_growth) + $flop_count * $scan_growth_um2}]
set core_area   [expr {($placed_area + $macro_area) / $target_util}]
set core_sites  [expr {int(round(sqrt($core_area * $aspect_ratio) / $site_width))}]
set core_rows   [expr {int(ceil($core_area / ($core_sites * $site_width) / $row_height))}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "outline: %.0f um2 of cells with %d flip-flops, %.0f um2 of banks, core %.2f x %.2f um" \
  $cell_area $flop_count $macro_area $core_width $core_height]

# ---------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

source flow/common/tracks.tcl

# ---------------------------------------------------------------
# Banks
# ---------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend banks $inst
  }
}
if {[llength $banks] != $bank_count} {
  error "found [llength $banks] banks, expected $bank_count"
}

foreach inst $banks {
  # Synthesis flattens with "." and the layout writes "/".
  regexp {^[^./]+} [$inst getName] wrapper
  if {![dict exists $bank_places $wrapper]} {
    error "bank [$inst getName] has no place in the settings"
  }
  lassign [dict get $bank_places $wrapper] side_x side_y orient
  set x [expr {$side_x eq "west" ? $core_llx : $core_urx - $bank_width}]
  set y [expr {$side_y eq "south" ? $core_lly : $core_ury - $bank_height}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Rows under the banks and their halos go; the cut halo is the
# keep-out for standard cells.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# ---------------------------------------------------------------
# Bank output registers
# ---------------------------------------------------------------
# The register that takes each read data bit sits in a band along
# its bank's pin edge. It is found by its connection to A_DOUT, so
# the query holds whatever synthesis names it.
foreach inst $banks {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell ne $inst && [[$cell getMaster] isSequential]} {
        lappend registers $cell
      }
    }
  }
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  if {[$inst getOrient] eq "R0"} {
    set y2 [expr {[ord::dbu_to_microns [$box yMin]] - $bank_halo}]
    set y1 [expr {$y2 - $output_band}]
  } else {
    set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $bank_halo}]
    set y2 [expr {$y1 + $output_band}]
  }
  regexp {^[^./]+} [$inst getName] wrapper
  set name ${wrapper}_out
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach cell [lsort -unique $registers] { $group addInst $cell }
  puts "bank [$inst getName]: [llength [lsort -unique $registers]] output registers in $name"
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# Every pin is on the west edge, between the two west banks.
set pin_low  [expr {$core_lly + $bank_height + $bank_halo + $pin_clearance}]
set pin_high [expr {$core_ury - $bank_height - $bank_halo - $pin_clearance}]
set_io_pin_constraint -pin_names [get_ports *] -region left:$pin_low-$pin_high
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance $pin_spacing

set_routing_layers -signal $signal_layers

save_stage 1_floorplan
