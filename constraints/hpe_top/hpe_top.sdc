# ---------------------------------------------------------------
# hpe_top.sdc : block clocks, interfaces and crossings
# ---------------------------------------------------------------
# Sourced by func.sdc, mbist.sdc, shift.sdc and layout.sdc with sdc_mode set.

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set clk_period 40.0
  set apb_period 40.0
} else {
  set clk_period 8.47
  set apb_period 20.0
}
set tck_period 50.0

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_clock_transition 0.15 [all_clocks]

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
# Results port B clock
# ---------------------------------------------------------------
# The glitch-free multiplexer gives u_results port B apb_pclk in func and
# clk in mbist. Its gate enables are held here so that only one clock
# reaches the macro in each mode; shift forces the apb_pclk side open.
# Layout holds neither, so that both clocks reach the macro.

set portb_gate_apb [get_pins -hierarchical {*u_portb_clock*u_gate0*u_cell/GATE}]
set portb_gate_clk [get_pins -hierarchical {*u_portb_clock*u_gate1*u_cell/GATE}]

if {$sdc_mode eq "func"} {
  # Port B runs on apb_pclk in function
  set_case_analysis 1 $portb_gate_apb
  set_case_analysis 0 $portb_gate_clk
} elseif {$sdc_mode eq "mbist"} {
  # Port B runs on clk while the March runs
  set_case_analysis 0 $portb_gate_apb
  set_case_analysis 1 $portb_gate_clk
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
set at_clk [at_mean_arrival clk]
set at_apb [at_mean_arrival apb_pclk]
set at_tck [at_mean_arrival jtag_tck]

# ---------------------------------------------------------------
# Camera interface (clk)
# ---------------------------------------------------------------

set_input_delay {*}$at_clk -max 5.5 [get_ports pix_*]
set_input_delay {*}$at_clk -min 0.0 [get_ports pix_*]

# ---------------------------------------------------------------
# Results stream (clk)
# ---------------------------------------------------------------

set_input_delay  {*}$at_clk -max 3.8 [get_ports axis_tready]
set_input_delay  {*}$at_clk -min 0.0 [get_ports axis_tready]
set_output_delay {*}$at_clk -max 3.8 [get_ports {axis_tdata* axis_tvalid axis_tlast}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {axis_tdata* axis_tvalid axis_tlast}]

# ---------------------------------------------------------------
# Register bus (apb_pclk)
# ---------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$at_apb -max 8.0 $apb_inputs
set_input_delay  {*}$at_apb -min 0.0 $apb_inputs
set_output_delay {*}$at_apb -max 8.0 $apb_outputs
set_output_delay {*}$at_apb -min 0.0 $apb_outputs

# ---------------------------------------------------------------
# JTAG (jtag_tck)
# ---------------------------------------------------------------
# TDO is launched on the falling edge and sampled by the tester on the
# next rising edge.

set_input_delay  {*}$at_tck -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  {*}$at_tck -min 0.0  [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$at_tck -max 10.0 [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$at_tck -min 0.0  [get_ports {jtag_tdo jtag_tdo_en}]

# ---------------------------------------------------------------
# Scan ports (clk, apb_pclk)
# ---------------------------------------------------------------

# The layout stitches the apb_pclk flip-flops into the last chain, so
# its two ports are timed against apb_pclk. Timed against clk, its scan
# input was a crossing that counted the top's clock latency against
# the capture edge. A delay with a reference pin cannot be replaced, so
# the clk ports are named without them.
set clk_scan_in  [lsearch -all -inline -not -exact [get_ports scan_in*] [get_ports {scan_in[95]}]]
set clk_scan_out [lsearch -all -inline -not -exact [get_ports scan_out*] [get_ports {scan_out[95]}]]
set_input_delay  {*}$at_clk -max [expr {$clk_period * 0.5}] $clk_scan_in
set_input_delay  {*}$at_clk -min 0.0 $clk_scan_in
set_output_delay {*}$at_clk -max [expr {$clk_period * 0.5}] $clk_scan_out
set_output_delay {*}$at_clk -min 0.0 $clk_scan_out

set_input_delay  {*}$at_apb -max [expr {$apb_period * 0.5}] [get_ports {scan_in[95]}]
set_input_delay  {*}$at_apb -min 0.0 [get_ports {scan_in[95]}]
set_output_delay {*}$at_apb -max [expr {$apb_period * 0.5}] [get_ports {scan_out[95]}]
set_output_delay {*}$at_apb -min 0.0 [get_ports {scan_out[95]}]

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
# Each reset is asserted asynchronously and released through a
# synchronizer in its own domain, so it keeps a bound of its own
# domain's period but no hold check.

# Core reset, released by the clk synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bus reset, released by the apb_pclk synchronizers
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# TAP reset, released by the jtag_tck synchronizer
set_max_delay $tck_period -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# ---------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------
# Every crossing ends in a two-flop synchronizer or in data held
# stable by a synchronized handshake. Each is bounded by the faster
# period of its pair and has no hold check.

foreach {from to bound} [list \
    clk      apb_pclk $clk_period \
    apb_pclk clk      $clk_period \
    clk      jtag_tck $clk_period \
    jtag_tck clk      $clk_period \
    apb_pclk jtag_tck $apb_period \
    jtag_tck apb_pclk $apb_period] {
  # Synchronized crossing, bounded by the faster clock
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
