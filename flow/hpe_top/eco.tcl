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

set extraction_rules $platform/rcx_patterns.rules
extract_routed $extraction_rules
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
