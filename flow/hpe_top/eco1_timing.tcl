# ---------------------------------------------------------------
# eco1_timing.tcl : timing of one mode on a routed top, no repair
# ---------------------------------------------------------------

# Cells may not change in a metal-only ECO, so this session only
# extracts and reports, for the ECO's database and for the released
# one alike. The paths through the ECO's nets are listed apart.
set mode $::env(FLOW_MODE)
set stage_input $::env(FLOW_STAGE)
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/report.tcl

extract_routed $platform/rcx_patterns.rules
eco_misses $mode
report_placed_timing $::env(FLOW_OUTPUT)

set pins {}
foreach name {_18113_/D _18301_/C1 {u_regs.reg_read_data[0]$_DFF_PP0_/D} {u_regs.reg_read_data[1]$_DFF_PP0_/D}
              {u_tap.data_shift[28]$_DFFE_PP0P_/D} {u_tap.data_shift[29]$_DFFE_PP0P_/D}} {
  lappend pins [get_pins $name]
}
set out $build_dir/$::env(FLOW_OUTPUT)_eco1_paths.rpt
report_checks -path_delay max -through [lindex $pins 0] -format full -digits 3 > $out
foreach pin [lrange $pins 1 end] {
  report_checks -path_delay max -through $pin -format full -digits 3 >> $out
}
foreach pin $pins {
  report_checks -path_delay min -through $pin -format full -digits 3 >> $out
}
