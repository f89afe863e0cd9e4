# ---------------------------------------------------------------
# spare_map.tcl : spare groups, their ties and reach
# ---------------------------------------------------------------

# SPARE_DEF is read with the LEF files in SPARE_LEFS, and the map of
# level SPARE_LEVEL is written to SPARE_OUT. Instances of the masters
# in SPARE_PARTITIONS are listed with their placement, since each
# holds spare groups of its own in its own coordinates. SPARE_CHANGES
# names an ECO's list of changed instances, whose spare lines give the
# spares that the ECO took. The map then marks every used spare and
# holds the used ones to that list.
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set level $::env(SPARE_LEVEL)
set partitions [expr {[info exists ::env(SPARE_PARTITIONS)] ? $::env(SPARE_PARTITIONS) : ""}]
set changes [expr {[info exists ::env(SPARE_CHANGES)] ? $::env(SPARE_CHANGES) : ""}]
set block [ord::get_db_block]
set reach_um 80.0

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}] \
       [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
}

# ---------------------------------------------------------------
# Placed cells and spare groups
# ---------------------------------------------------------------
# Cells are counted as the plan counts them: no fill, decap, taps
# or macros.
set cells 0
set flops {}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_decap_* $name] || [string match sg13g2_fill_* $name]
      || [regexp {SPACER|WELLTAP|ENDCAP} [$master getType]]} {
    continue
  }
  incr cells
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_(\d+)_(\w+)$} $inst_name -> group role]} {
    dict lappend members $group [list $role $inst]
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    lappend flops $inst
  }
}
if {![dict size $members]} {
  error "spare_map: no instances named spare_<group>_<cell> in $::env(SPARE_DEF)"
}

# ---------------------------------------------------------------
# Ties on each input
# ---------------------------------------------------------------
# An input counts as tied when its net is driven by a tie cell or
# is a supply. The flip-flop's clock stays on the clock tree.
proc input_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return open }
  if {[$net getSigType] in {POWER GROUND}} { return [$net getName] }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} { continue }
    set driver [$other getInst]
    set label "[string map {\\ {}} [$driver getName]]/[[$other getMTerm] getName]"
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { return $label }
    if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} { return "clock:$label" }
    return "signal:$label"
  }
  return "undriven:[$net getName]"
}

# An output drives a load when its net reaches a block pin or a cell
# input. A tie cell's own group does not count, since that is where
# every spare input is tied.
proc output_loads {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 0 }
  set loads [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {![$other isInputSignal]} { continue }
    if {$group ne "" && [regexp "^spare_${group}_" [string map {\\ {}} [[$other getInst] getName]]]} { continue }
    incr loads
  }
  return $loads
}

# ---------------------------------------------------------------
# Spares taken by the ECO
# ---------------------------------------------------------------
set listed {}
if {$changes ne ""} {
  set stream [open $changes]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*spare\s+(\S+)} $line -> name]} {
      lappend listed $name
    }
  }
  close $stream
}

set rows {}
set centres {}
set untied 0
set used {}
set used_groups {}
set unlisted {}
foreach group [lsort -integer [dict keys $members]] {
  set sum_x 0.0
  set sum_y 0.0
  set group_members [lsort -index 0 [dict get $members $group]]
  foreach member $group_members {
    lassign [centre [lindex $member 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_x [expr {$sum_x / [llength $group_members]}]
  set group_y [expr {$sum_y / [llength $group_members]}]
  dict set centres $group [list $group_x $group_y]
  foreach member $group_members {
    lassign $member role inst
    set name [string map {\\ {}} [$inst getName]]
    set inputs {}
    set off_tie 0
    set loose 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [[$iterm getMTerm] getName]
      set source [input_source $iterm]
      set clocked [expr {$pin eq "CLK" && [string match clock:* $source]}]
      if {!$clocked && [regexp {^(signal:|clock:)} $source]} {
        incr off_tie
      } elseif {!$clocked && [regexp {^(open|undriven:)} $source]} {
        incr loose
      }
      lappend inputs "$pin=$source"
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set loads [output_loads $iterm [expr {$role eq "tie" ? $group : ""}]]
      if {$loads} {
        lappend outputs "[[$iterm getMTerm] getName]>[[$iterm getNet] getName]($loads)"
      }
    }

    # Without a change list every spare must stay tied, as at release.
    set use -
    if {$changes eq ""} {
      incr untied [expr {$off_tie + $loose}]
    } else {
      incr untied $loose
      if {$off_tie || [llength $outputs]} {
        set use used
        lappend used $name
        if {$group ni $used_groups} { lappend used_groups $group }
        if {$name ni $listed} { lappend unlisted $name }
      }
    }
    set pins [concat $inputs $outputs]
    lassign [$inst getLocation] origin_x origin_y
    lappend rows [list $group $group_x $group_y $role [[$inst getMaster] getName] $name \
                    [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns $origin_y] [$inst getOrient] $use \
                    [expr {[llength $pins] ? [join $pins " "] : "-"}]]
  }
}

# ---------------------------------------------------------------
# Reach from every working flip-flop
# ---------------------------------------------------------------
set farthest 0.0
set worst ""
set beyond 0
foreach flop $flops {
  lassign [centre $flop] x y
  set nearest ""
  set best 1e30
  dict for {group place} $centres {
    lassign $place group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  if {$best > $reach_um} { incr beyond }
  if {$best > $farthest} {
    set farthest $best
    set worst [list [string map {\\ {}} [$flop getName]] $x $y $nearest]
  }
}

# ---------------------------------------------------------------
# Map
# ---------------------------------------------------------------
set spares [llength $rows]
set out [open $::env(SPARE_OUT) w]
puts $out "# spare map of $level, generated by scripts/spare_map.tcl from $::env(SPARE_DEF)"
puts $out "# locations in um in the level's own coordinates; group centre is the mean of its cells' centres"
puts $out [format "%-26s %s" level $level]
puts $out [format "%-26s %d" groups [dict size $members]]
puts $out [format "%-26s %d of %d placed cells, %.2f%%" "spare instances" $spares $cells \
             [expr {100.0 * $spares / $cells}]]
puts $out [format "%-26s %d" "spare inputs not tied" $untied]
puts $out [format "%-26s %d" "working flip-flops" [llength $flops]]
if {$worst ne ""} {
  lassign $worst name x y nearest
  lassign [dict get $centres $nearest] group_x group_y
  puts $out [format "%-26s %.1f um, %s at (%.2f, %.2f), group %s at (%.2f, %.2f)" "farthest flip-flop" \
               $farthest $name $x $y $nearest $group_x $group_y]
}
puts $out [format "%-26s %d" "flip-flops beyond [format %.0f $reach_um] um" $beyond]

# ECO use against its change list
set not_used {}
if {$changes ne ""} {
  foreach name $listed {
    if {$name ni $used} { lappend not_used $name }
  }
  puts $out [format "%-26s %s, %d spare instances listed" "changes" $changes [llength $listed]]
  puts $out [format "%-26s %d%s" "spare instances used" [llength $used] \
               [expr {[llength $used] ? ": [join $used { }]" : ""}]]
  puts $out [format "%-26s %d of %d" "groups used" [llength $used_groups] [dict size $members]]
  puts $out [format "%-26s %d%s" "used and not listed" [llength $unlisted] \
               [expr {[llength $unlisted] ? ": [join $unlisted { }]" : ""}]]
  puts $out [format "%-26s %d%s" "listed and not used" [llength $not_used] \
               [expr {[llength $not_used] ? ": [join $not_used { }]" : ""}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} { lappend placed $inst }
}
if {[llength $placed]} {
  puts $out ""
  puts $out "# partition instances, whose spare groups are in the partition's own map"
  puts $out [format "# %-10s %-10s %10s %10s  %s" instance master origin_x origin_y orient]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $placed] {
    lassign [$inst getLocation] origin_x origin_y
    puts $out [format "  %-10s %-10s %10.2f %10.2f  %s" [$inst getName] [[$inst getMaster] getName] \
                 [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns $origin_y] [$inst getOrient]]
  }
}

puts $out ""
if {$changes eq ""} {
  puts $out [format "# %-5s %9s %9s  %-4s  %-16s  %-14s %9s %9s %-6s  %s" group centre_x centre_y role cell \
               instance origin_x origin_y orient inputs]
} else {
  puts $out "# use: used where an input is off the tie net or an output drives a load; such an output"
  puts $out "# follows the inputs as pin>net(loads)"
  puts $out [format "# %-5s %9s %9s  %-4s  %-16s  %-14s %9s %9s %-6s  %-4s  %s" group centre_x centre_y role \
               cell instance origin_x origin_y orient use pins]
}
foreach row $rows {
  lassign $row group group_x group_y role master name origin_x origin_y orient use pins
  if {$changes eq ""} {
    puts $out [format "  %-5s %9.2f %9.2f  %-4s  %-16s  %-14s %9.2f %9.2f %-6s  %s" $group $group_x $group_y \
                 $role $master $name $origin_x $origin_y $orient $pins]
  } else {
    puts $out [format "  %-5s %9.2f %9.2f  %-4s  %-16s  %-14s %9.2f %9.2f %-6s  %-4s  %s" $group $group_x \
                 $group_y $role $master $name $origin_x $origin_y $orient $use $pins]
  }
}
close $out

set summary "spare_map: $level, [dict size $members] groups, $spares instances of $cells cells,\
  farthest flip-flop [format %.1f $farthest] um, $untied inputs not tied"
if {$changes ne ""} {
  append summary ", [llength $used] spares used in [llength $used_groups] groups,\
    [llength $unlisted] used and not listed, [llength $not_used] listed and not used"
}
puts $summary
if {$untied || $beyond || [llength $unlisted] || [llength $not_used]} {
  exit 1
}
