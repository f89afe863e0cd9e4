# ---------------------------------------------------------------
# abstract.tcl : partition LEF and one corner's timing view
# ---------------------------------------------------------------

# Each corner runs in a session of its own: with several corners
# loaded, every view takes the slow clock-to-output and hides hold
# misses at the top. The SDC is read with sdc_no_driver set, because
# the timing model would count the port's driving cell into every
# arc.
set stage_input [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_final"}]
set ::clock_tree_built 1
set ::sdc_no_driver 1
source flow/common/setup.tcl

extract_routed $platform/rcx_patterns.rules

# The model holds no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hpe_part_$corner $build_dir/hpe_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/hpe_part.lef

  # The clock pin has no diode inside, so the top's router protects its
  # wire into the pin from the pin's gate area and the partition's own
  # ratios. The view is refused without them.
  set lef [open $build_dir/hpe_part.lef]
  set text [read $lef]
  close $lef
  if {![regexp "\n  PIN $clock_port\n(.*?)\n  END $clock_port\n" $text -> pin]} {
    error "no pin $clock_port in $build_dir/hpe_part.lef"
  }
  foreach figure {ANTENNAGATEAREA ANTENNAPARTIALMETALAREA ANTENNAMAXAREACAR} {
    if {![regexp "$figure (\\S+) LAYER (\\S+)" $pin -> value layer]} {
      error "pin $clock_port of $build_dir/hpe_part.lef has no $figure"
    }
    puts "abstract: $clock_port $figure $value on $layer"
  }
}
