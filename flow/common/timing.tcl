# ---------------------------------------------------------------
# timing.tcl : timing of a saved stage in one mode
# ---------------------------------------------------------------

set stage_input $::env(FLOW_STAGE)
source flow/common/setup.tcl
source flow/common/report.tcl

estimate_parasitics -placement
report_placed_timing ${stage_input}_$::env(FLOW_MODE)
