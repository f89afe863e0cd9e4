# ---------------------------------------------------------------
# layout.tcl : laypnr's own commands behind project procedures
# ---------------------------------------------------------------

# The layout scripts keep to OpenROAD's commands. Where laypnr's own
# command or option is the one that serves, the scripts call the
# procedure below instead, so that a change of router touches only
# this file.

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {root_buffer buffers cluster_size max_skew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers \
    -sink_clustering_size $cluster_size -max_skew $max_skew
}

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# ---------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------
proc route_details {drc_report time_limit} {
  detailed_route -output_drc $drc_report -droute_time_limit $time_limit
}

# ---------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------
proc extract_routed {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}

# ---------------------------------------------------------------
# Repair on the routed wires
# ---------------------------------------------------------------
# Extracts, repairs setup and hold and reroutes the changed nets, in
# rounds that are undone when they fail.
proc repair_on_routes {rules setup_margin hold_margin time_limit args} {
  set_extraction_rules_file $rules
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $time_limit] {*}$args
}
