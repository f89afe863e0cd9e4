# ---------------------------------------------------------------
# eco1.tcl : ECO 1 connections in spare cells of the top
# ---------------------------------------------------------------

# Release 1.0's final top, copied unchanged into the ECO's folder
set stage_input 7_released
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/report.tcl

set block [ord::get_db_block]
set changes {}
set touched_nets {}

# ---------------------------------------------------------------
# Queries
# ---------------------------------------------------------------
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco1: no net $name in the released top" }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "eco1: no instance $inst_name in the released top" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco1: no pin $pin on $inst_name" }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a net is driven: its driving cell, or its port's pin
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "eco1: net [$net getName] has no driver"
}

# A spare gate is free while both inputs are on its group's tie net
# and its output drives nothing.
proc free_spare {inst} {
  if {[$inst getName] in $::used_spares} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind nearest to a point, by the spare groups'
# names (spare_<group>_nand, spare_<group>_nor)
set used_spares {}
proc take_spare {kind point} {
  lassign $point x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_$kind [$inst getName]]} { continue }
    if {![free_spare $inst]} { continue }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {$best eq ""} { error "eco1: no free spare $kind left" }
  lappend ::used_spares [[lindex $best 1] getName]
  return [lindex $best 1]
}

# ---------------------------------------------------------------
# Edits
# ---------------------------------------------------------------
# Each touched net keeps the pins it lost and gained, by name.
set lost_pins [dict create]
set gained_pins [dict create]
set new_nets {}
proc touch {net} {
  if {[$net getName] ni $::touched_nets} { lappend ::touched_nets [$net getName] }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Moves one pin to another net, with dont_touch lifted for the move
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch $old
    dict lappend ::lost_pins [$old getName] [pin_name $iterm]
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  touch $net
  dict lappend ::gained_pins [$net getName] [pin_name $iterm]
  $inst setDoNotTouch $held
}

proc rewire {inst_name pin net_name} {
  move_pin [find_iterm $inst_name $pin] [find_net $net_name]
  lappend ::changes "rewired $inst_name/$pin $net_name"
}

# A spare gate of a kind near the mean of its input drivers and of the
# given extra points; the output net is made new.
proc spare_gate {kind inputs output {near {}}} {
  set points $near
  foreach name $inputs { lappend points [driver_place [find_net $name]] }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  set inst [take_spare $kind [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]

  foreach pin {A B} name $inputs {
    move_pin [$inst findITerm $pin] [find_net $name]
  }
  set net [odb::dbNet_create [ord::get_db_block] $output]
  lappend ::new_nets $output
  move_pin [$inst findITerm Y] $net
  lassign [centre $inst] x y
  lappend ::changes [format "spare %s %s %s %s %.2f %.2f" [$inst getName] $output \
    [lindex $inputs 0] [lindex $inputs 1] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  return $inst
}

proc pin_place {inst_name} {
  return [centre [[ord::get_db_block] findInst $inst_name]]
}

# ---------------------------------------------------------------
# Unmapped addresses refused
# ---------------------------------------------------------------
# The bridge's NAND4 _18113_ gives refuse | results_region from ready,
# acknowledge, busy and ~results_region (_01084_). Its last input
# becomes ~(results_region | unmapped), which equals
# apb_paddr[11] | ~(apb_paddr[10] | w), with w = a9 | a8 | a7 | h and
# h = ~a6 & a5 & (a4 | a3 & a2). The decode reads the address behind
# the ports' input buffers, since a port must meet a buffer first.
proc address {bit} {
  set port_net [find_net apb_paddr\[$bit\]]
  foreach iterm [$port_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  error "eco1: no input buffer on apb_paddr\[$bit\]"
}
foreach bit {2 3 4 5 6 7 8 9 10 11} { set a($bit) [[address $bit] getName] }

spare_gate nand [list $a(3) $a(2)]                 eco1_a32_n
spare_gate nor  [list $a(4) $a(4)]                 eco1_a4_n
spare_gate nand {eco1_a4_n eco1_a32_n}             eco1_low
spare_gate nand [list $a(5) eco1_low]              eco1_mid_n
spare_gate nor  [list $a(6) eco1_mid_n]            eco1_h
spare_gate nor  [list $a(10) $a(9)]                eco1_a109_n
spare_gate nor  [list $a(8) $a(7)]                 eco1_a87_n
spare_gate nand {eco1_a109_n eco1_a87_n}           eco1_high
spare_gate nor  {eco1_high eco1_h}                 eco1_above_n
spare_gate nor  [list $a(11) eco1_above_n]         eco1_accept_n [list [pin_place _18113_]]
spare_gate nand {eco1_accept_n eco1_accept_n}      eco1_accept [list [pin_place _18113_]]
rewire _18113_ D eco1_accept

# ---------------------------------------------------------------
# ID reads 0x4850_4502
# ---------------------------------------------------------------
# _00899_ is 1 exactly at word 0 (held_address[11:2] == 0). The
# inverter _18297_ takes it in place of _01273_ and gives ~idsel.
# Bit 1: the term at C1 of _18301_ becomes ~_01273_ | idsel.
# Bit 0: the flip-flop's D becomes D0 & ~idsel.
rewire _18297_ A _00899_
spare_gate nand {_01273_ _01274_} eco1_bit1_term [list [pin_place _18301_]]
rewire _18301_ C1 eco1_bit1_term
spare_gate nand {_01271_ _01274_} eco1_bit0_n [list [pin_place {u_regs.reg_read_data[0]$_DFF_PP0_}]]
spare_gate nand {eco1_bit0_n eco1_bit0_n} eco1_bit0 [list [pin_place {u_regs.reg_read_data[0]$_DFF_PP0_}]]
rewire {u_regs.reg_read_data[0]$_DFF_PP0_} D eco1_bit0

# ---------------------------------------------------------------
# IDCODE 0x2485_0001
# ---------------------------------------------------------------
# Capture of IDCODE set data_shift[28] through NAND _34319_ (with the
# capture-IDCODE term _15904_) and cleared data_shift[29] through the
# inverter _32986_. The two gates swap bits: the NAND takes bit 29's
# shift term and drives bit 29, the inverter takes bit 28's and drives
# bit 28. No spare cell is needed.
rewire _34319_ A _15962_
rewire _32986_ A _17295_
rewire {u_tap.data_shift[28]$_DFFE_PP0P_} D _15963_
rewire {u_tap.data_shift[29]$_DFFE_PP0P_} D _17296_

# ---------------------------------------------------------------
# Touched wiring
# ---------------------------------------------------------------
# A net that only gained pins keeps its released wiring, and the route
# adds a branch from its nearest old pin. The address nets behind the
# input buffers are such nets, and they reach Metal5. A net that lost
# a pin is routed again whole, so its released wiring must lie on
# Metal3 and below, which the ECO's route keeps to; a net that reaches
# higher stops the ECO.
set routed_nets {}
set branch_pins {}
foreach name $touched_nets {
  set net [find_net $name]
  if {$name ni $new_nets && ![dict exists $lost_pins $name]} {
    foreach pin [dict get $gained_pins $name] { lappend branch_pins [list $name $pin] }
    continue
  }
  lappend routed_nets $name
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2 Metal3}} {
      error "eco1: net $name lost a pin and has wiring on $layer"
    }
  }
  odb::dbWire_destroy $wire
}

set out [open $build_dir/eco1_changes.txt w]
puts $out "# ECO 1 changes on the released top, written by flow/hpe_top/eco1.tcl"
foreach line $changes { puts $out $line }
foreach name [lsort $routed_nets] { puts $out "net $name" }
foreach branch [lsort $branch_pins] { puts $out "branch [lindex $branch 0] [lindex $branch 1]" }
close $out
puts "eco1: [llength $used_spares] spare cells used, [llength $routed_nets] nets routed whole,\
  [llength $branch_pins] branches added to [llength [lsort -unique [lmap branch $branch_pins {lindex $branch 0}]]] nets"

write_verilog $build_dir/7_eco1_connected.v
save_stage 7_eco1_connected
