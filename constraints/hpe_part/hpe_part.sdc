# ---------------------------------------------------------------
# hpe_part.sdc : partition clocks, ports and exceptions
# ---------------------------------------------------------------
# Sourced by func.sdc, mbist.sdc and shift.sdc with sdc_mode set.

# ---------------------------------------------------------------
# Clock
# ---------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.47
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_transition 0.15 [get_clocks clk]

# ---------------------------------------------------------------
# Variation
# ---------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  # Shift holds the gates open and every chain in shift
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Function and BIST run with scan and test off
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------

# Timing views are written with sdc_no_driver set, so no arc counts the driver
if {![info exists sdc_no_driver] || !$sdc_no_driver} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------
# Window, settings, field and BIST ports
# ---------------------------------------------------------------
# Every input lands in a flip-flop at its pin and every output leaves
# from one, so the top's register stage gets two thirds of the period.

set data_inputs [get_ports {win_* cfg_* fld_grant bist_start}]
set data_outputs [get_ports {fld_request fld_valid fld_last fld_data* bist_done bist_fail*}]

set_input_delay  {*}$outside -max [expr {$clk_period * 0.65}] $data_inputs
set_input_delay  {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {$clk_period * 0.65}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# ---------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------

set_input_delay  {*}$outside -max [expr {$clk_period * 0.5}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$clk_period * 0.5}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# ---------------------------------------------------------------
# Reset
# ---------------------------------------------------------------

# rst_n is asserted asynchronously and released through the partition's
# own synchronizer, so its paths keep a bound but no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
