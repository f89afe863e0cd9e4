# ---------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ---------------------------------------------------------------

# Settings from tools/flow.mk
set top       $::env(SYNTH_TOP)
set file_list $::env(SYNTH_FILE_LIST)
set sdc_file  $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT_DIR)
set libs      $::env(SYNTH_LIBS)
set lefs      $::env(SYNTH_LEFS)
set boxes     [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set sdc_dir   [expr {[info exists ::env(SYNTH_SDC_DIR)] ? $::env(SYNTH_SDC_DIR) : ""}]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------
# The slow standard cells come first (they set the units), the
# macros' views last. Clock gates are used only where the RTL
# instantiates them, and scan flip-flops are swapped in by the
# layout flow, so synthesis may pick neither.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
read_liberty -dont_use $dont_use {*}$libs

# The technology LEF gives the estimate real wires; without it the
# library's wire load model more than doubles a large block.
read_lef {*}$lefs

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ---------------------------------------------------------------
# Register rules
# ---------------------------------------------------------------
# Registers keep their RTL names and polarity, and constant or equal
# ones stay, so that the equivalence check and the sign-off's RTL
# check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
set files {}
set includes {}
set in [open $file_list]
foreach line [split [read $in] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} { continue }
  if {[regexp {^\+incdir\+(.*?)\+?$} $line -> dir]} {
    lappend includes -include $dir
  } elseif {[regexp {^-I\s*(.*)$} $line -> dir]} {
    lappend includes -include $dir
  } else {
    lappend files $line
  }
}
close $in

set box_options {}
foreach box $boxes { lappend box_options -blackbox $box }
read_rtl -top $top -ignore_assertions {*}$includes {*}$box_options {*}$files

if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $sdc_file
} else {
  read_sdc $sdc_file
}

# ---------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------
synthesize
write_netlist $out_dir/synth.v

report_cell_usage                 > $out_dir/synth_cells.rpt
report_design_area                > $out_dir/synth_area.rpt
report_results                    > $out_dir/synth_results.rpt
report_checks -path_count 20      > $out_dir/synth_timing.rpt
report_wns                        >> $out_dir/synth_timing.rpt
report_tns                        >> $out_dir/synth_timing.rpt
