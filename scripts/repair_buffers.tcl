# ---------------------------------------------------------------
# repair_buffers.tcl : buffers of a stage with loads and slack
# ---------------------------------------------------------------

set stage_input $::env(FLOW_STAGE)
set ::clock_tree_built 1
source flow/common/setup.tcl

# Repairs see the shift paths too
unset_case_analysis [get_ports $scan_enable_port]
if {$stage_input in {5_route 6_final 7_eco}} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# Every placed cell
set out [open $build_dir/${stage_input}_cells.tsv w]
foreach inst [$block getInsts] {
  puts $out "[$inst getName]\t[[$inst getMaster] getName]"
}
close $out

# Each buffer, inverter and delay cell: its driver, the kinds of its
# loads and the slack at its output
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return "macro:$pin" }
  if {[$master isSequential]} { return "flop:$pin" }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName] -> family]} { return $family }
  return logic
}

set out [open $build_dir/${stage_input}_buffers.tsv w]
puts $out [join {name master input driver loads kinds setup_ns hold_ns} \t]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { continue }
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} { continue }

  set driver port
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  set kinds {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend kinds [load_kind $iterm] }
  }
  foreach bterm [[$output getNet] getBTerms] { lappend kinds port }

  set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
  set setup [expr {$pin eq "" ? "NA" : [get_property $pin slack_max]}]
  set hold [expr {$pin eq "" ? "NA" : [get_property $pin slack_min]}]
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [$input getName] $driver [llength $kinds] \
                     [join $kinds ,] $setup $hold] \t]
}
close $out
