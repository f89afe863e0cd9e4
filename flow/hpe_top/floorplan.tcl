# ---------------------------------------------------------------
# floorplan.tcl : top outline, partitions, SRAMs and pins
# ---------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/report.tcl

# ---------------------------------------------------------------
# Strip size
# ---------------------------------------------------------------
set block [ord::get_db_block]
set cell_area  0.0
set sram_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] in $sram_masters} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* [$master getName]]} { incr flop_count }
  }
}

set strip_area   [expr {$cell_area + $flop_count * $scan_growth_um2 + $sram_area}]
set strip_rows   [expr {int(ceil($strip_area / $strip_util / $core_width / $row_height))}]

# A strip sized for its cells alone leaves the die too flat for 4:3
set die_width    [expr {$core_width + 2 * $ring_margin_x}]
set aspect_rows  [expr {int(ceil(($die_width / $die_aspect_limit - 2 * $ring_margin_y - 2 * $part_height \
                   - $channel_y) / $row_height))}]
set strip_rows   [expr {max($strip_rows, $aspect_rows)}]
set strip_height [expr {$strip_rows * $row_height}]
set core_height  [expr {$strip_height + 2 * $part_height + $channel_y}]
puts [format "outline: %.0f um2 of cells with %d flip-flops, %.0f um2 of SRAMs, strip of %d rows, core %.2f x %.2f um" \
  $cell_area $flop_count $sram_area $strip_rows $core_width $core_height]

# ---------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------
set core_llx $ring_margin_x
set core_lly $ring_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_urx + $ring_margin_x}] [expr {$core_ury + $ring_margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

source flow/common/tracks.tcl

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------
set strip_top [expr {$core_lly + $strip_height}]
set parts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} { continue }
  set name [$inst getName]
  if {![dict exists $part_places $name]} { error "partition $name has no place in the settings" }
  lassign [dict get $part_places $name] column row orient
  set x [expr {$core_llx + $side_margin + $column * ($part_width + $channel_x)}]
  set y [expr {$strip_top + $row * ($part_height + $channel_y)}]
  place_fixed $inst $x $y $orient
  incr parts
}
if {$parts != 4} { error "found $parts partitions, expected 4" }

# ---------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} { continue }
  regexp {^[^./]+} [$inst getName] wrapper
  if {![dict exists $sram_places $wrapper]} { error "SRAM [$inst getName] has no place in the settings" }
  lassign [dict get $sram_places $wrapper] where orient
  set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$where eq "middle"} {
    set x [expr {$core_llx + ($core_width - $width) / 2}]
  } else {
    set x [expr {$core_urx - $side_margin - $width}]
  }
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {$strip_top - $sram_gap - $height}]
  place_fixed $inst $x $y $orient
  lappend srams $inst
}

# The SRAMs get a wider keep-out by blockages.
cut_rows -halo_width_x $part_halo -halo_width_y $part_halo

# The channels between the partitions carry wires only. Registers and
# repair buffers placed there drew the partitions' wires along them
# instead of down the side margins, and global routing overflowed in
# the middle channel (205% to 216%, 32 tracks a gcell against 35 wires).
set channel_x1 [ord::microns_to_dbu [expr {$core_llx + $side_margin}]]
set channel_x2 [ord::microns_to_dbu [expr {$core_urx - $side_margin}]]
set channel_y1 [ord::microns_to_dbu [expr {$strip_top + $part_height}]]
set channel_y2 [ord::microns_to_dbu [expr {$strip_top + $part_height + $channel_y}]]
odb::dbBlockage_create $block $channel_x1 $channel_y1 $channel_x2 $channel_y2
set column_x1 [ord::microns_to_dbu [expr {$core_llx + $side_margin + $part_width}]]
set column_x2 [ord::microns_to_dbu [expr {$core_llx + $side_margin + $part_width + $channel_x}]]
odb::dbBlockage_create $block $column_x1 [ord::microns_to_dbu $strip_top] $column_x2 \
  [ord::microns_to_dbu $core_ury]

# No rows in the channels either. Their rails' via stacks under every
# TopMetal1 strap cut the Metal2 to Metal5 tracks every 37.8 um, and a
# 3.3 mm wire along the middle channel took 96 via cuts and twice the
# resistance of its metal. Rows are cut back to the margins.
set channels [list [list $channel_x1 $channel_y1 $channel_x2 $channel_y2] \
  [list $column_x1 [ord::microns_to_dbu $strip_top] $column_x2 [ord::microns_to_dbu $core_ury]]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} { continue }
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {($x1 - $origin_x) / $pitch}]
    set right_start [expr {$origin_x + (($x2 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set right [expr {([$box xMax] - $right_start) / $pitch}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $pitch
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right $pitch
    }
    incr cut
    break
  }
}
puts "floorplan: $cut rows cut back from the channels"

foreach inst $srams {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $sram_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# Camera pins face the central channel, along which the broadcast
# runs. The stream and APB leave at the east end of the strip, and
# test, JTAG, clock and reset on the south edge.
set channel_middle [expr {$strip_top + $part_height + $channel_y / 2}]
set camera_low  [expr {$channel_middle - $camera_span / 2}]
set camera_high [expr {$channel_middle + $camera_span / 2}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$camera_low-$camera_high
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$core_lly-$strip_top
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance $pin_spacing

# ---------------------------------------------------------------
# Camera capture registers
# ---------------------------------------------------------------
# The pixel inputs have 2.7 ns inside the block, so the registers
# that take them straight from the pins stay in a window of the west
# margin beside the camera pins.
set capture [odb::dbRegion_create $block camera_capture]
odb::dbBox_create $capture [ord::microns_to_dbu $core_llx] \
  [ord::microns_to_dbu [expr {$camera_low - $capture_reach}]] \
  [ord::microns_to_dbu [expr {$core_llx + $capture_depth}]] \
  [ord::microns_to_dbu [expr {$camera_high + $capture_reach}]]
set group [odb::dbGroup_create $capture camera_capture]
set registers 0
foreach bterm [$block getBTerms] {
  if {![string match $west_pins [$bterm getName]]} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      $group addInst [$iterm getInst]
      incr registers
    }
  }
}
puts "camera: $registers capture registers in the west margin"

set_routing_layers -signal $signal_layers

save_stage 1_floorplan
