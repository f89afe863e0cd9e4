# ---------------------------------------------------------------
# eco.tcl : last repairs on the routed top in one mode
# ---------------------------------------------------------------

# Sign-off times the functional, BIST and shift modes at every corner,
# while the flow repaired the layout in the functional mode alone. The
# ECO runs once a mode, each on the database of the mode before it,
# with that mode's constraints (FLOW_SDC) on the extracted wires, and
# repairs only a mode that misses.
set mode $::env(FLOW_MODE)
set stage_input $::env(FLOW_STAGE)
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/report.tcl

# The sign-off reads the extraction rules as nominal and takes 1.12
# times their capacitance at slow. A net that the flow's extraction
# puts within that factor of its driver's limit is a miss here, and
# the repair's 12% capacitance margin then takes it back under: one
# scan link of 0.272 pF on a 0.3 pF buffer read 0.301 pF at sign-off.
set cap_factor 1.12
proc cap_limits {lib_file} {
  set limits {}
  set cell ""
  set pin ""
  set default 0.0
  set file [open $lib_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} { set default $value }
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} { set pin "" }
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {}
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
      dict set limits $cell/$pin $value
    }
  }
  close $file
  if {$default <= 0.0} { error "eco: no default_max_capacitance in $lib_file" }
  dict set limits default $default
  return $limits
}
# Nets under dont_touch (the planned trees and the shared ties) are
# left out, since repair may not change them; they are listed only.
proc near_cap_limit {limits factor scene} {
  set nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set held [[$iterm getNet] isDoNotTouch]
      set key [$master getName]/[[$iterm getMTerm] getName]
      set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : [dict get $limits default]}]
      set net [get_nets [[$iterm getNet] getName]]
      set load [expr {[$net capacitance $scene max] * 1e12}]
      if {$load * $factor > $limit} {
        puts [format "eco: %s/%s drives %.3f pF, %.3f pF at sign-off's slow, limit %.3f%s" \
                [$inst getName] [[$iterm getMTerm] getName] $load [expr {$load * $factor}] $limit \
                [expr {$held ? " (held, not counted)" : ""}]]
        if {!$held} { incr nets }
      }
    }
  }
  return $nets
}
set slow_limits [cap_limits $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set slow_scene [sta::find_scene slow]

# Weak repeaters on long wires. The sign-off's slow views give
# sg13g2_buf_1 and sg13g2_buf_2 slower edges at large loads than the
# kit's Liberty that the flow times with: the router's path from
# stage_data[5] to win_data[77], through seven of them at 0.19 to
# 0.38 pF, read +0.847 ns here and +0.105 ns at sign-off, while the
# weights SRAM's read paths, which have none, agree within 0.02 ns.
# On every path under weak_slack at slow, each such buffer that drives
# more than weak_load becomes a sg13g2_buf_4; the cells are legalized
# and the nets of every changed or moved cell are routed again. The
# first session (func) does it.
set weak_cells  {sg13g2_buf_1 sg13g2_buf_2}
set weak_target sg13g2_buf_4
set weak_load   0.15
set weak_slack  1.5
proc weak_repeaters {cells load_limit slack_limit scene} {
  set found [dict create]
  foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $slack_limit] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} { continue }
      set inst [get_full_name [get_property $pin instance]]
      set db_inst [[ord::get_db_block] findInst $inst]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] getName] ni $cells} { continue }
      set net [[$db_inst findITerm X] getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$db_inst isDoNotTouch]} { continue }
      set load [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e12}]
      if {$load > $load_limit} { dict set found $inst $load }
    }
  }
  return $found
}
# The fill cells alone are taken out ahead of legalization: the
# placer's own filler removal takes the decap cells too.
proc upsize_weak_repeaters {weak target drc_report time_limit fill} {
  set block [ord::get_db_block]
  set target_master [[ord::get_db] findMaster $target]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed fill cells taken out"
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
  global_route -start_incremental
  dict for {name load} $weak {
    set inst [$block findInst $name]
    puts [format "eco: %s %s drives %.3f pF, now %s" $name [[$inst getMaster] getName] $load $target]
    $inst swapMaster $target_master
  }
  detailed_placement
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $weak $name] && (![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  puts "eco: [dict size $weak] repeaters resized, [dict size $nets] nets routed again"
  route_details $drc_report $time_limit
  filler_placement $fill
  check_placement
}

set extraction_rules $platform/rcx_patterns.rules
extract_routed $extraction_rules
if {$mode eq "func"} {
  set weak [weak_repeaters $weak_cells $weak_load $weak_slack $slow_scene]
  if {[dict size $weak]} {
    upsize_weak_repeaters $weak $weak_target $build_dir/7_eco_weak_drc.rpt $route_time_limit $fill_cells
    check_antennas
    extract_routed $extraction_rules
  } else {
    puts "eco: no weak repeater on a path under $weak_slack ns"
  }
}
set misses [eco_misses $mode]
set near [near_cap_limit $slow_limits $cap_factor $slow_scene]
if {$near > 0} {
  set misses [join [concat [expr {$misses eq "" ? {} : [list $misses]}] \
                           [list "$near nets within the sign-off's capacitance factor"]] {, }]
}
if {$misses eq ""} {
  puts "eco: $mode meets every limit, nothing repaired"
} else {
  puts "eco: $mode misses $misses"
  remove_fillers
  repair_on_routes $extraction_rules $setup_margin $routed_hold_margin $route_time_limit \
    -design_args {-slew_margin 12 -cap_margin 12}
  filler_placement $fill_cells
  check_placement
  check_antennas
  extract_routed $extraction_rules
  eco_misses $mode
  if {[near_cap_limit $slow_limits $cap_factor $slow_scene] > 0} {
    error "eco: nets stay within the sign-off's capacitance factor after repair"
  }
}

report_placed_timing $::env(FLOW_OUTPUT)
write_verilog $build_dir/$::env(FLOW_OUTPUT).v
save_stage $::env(FLOW_OUTPUT)
