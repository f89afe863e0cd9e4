# ---------------------------------------------------------------
# hpe_top.toml : block sign-off configuration
# ---------------------------------------------------------------

include = "signoff/hpe_top.limits.toml"
design  = "design.json"

[files]
synth = "build/hpe_top/synth.v"
def   = "build/hpe_top/7_eco.def"
gds   = "build/hpe_top/7_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hpe_top/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/hpe_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hpe_top/shift.sdc"]

# The kit's functional model with a coupling fault that the testbench
# switches on for one BIST run
[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_1p_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hpe_part"
lef  = "build/hpe_part/hpe_part.lef"
gds  = "build/hpe_part/7_final.gds"
lib  = { slow = "build/hpe_part/hpe_part_slow.lib", typical = "build/hpe_part/hpe_part_typ.lib", fast = "build/hpe_part/hpe_part_fast.lib" }

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------
# The camera, stream and register bus keep their functional budgets
# in shift. TDO leaves on the falling edge of jtag_tck.

[[timing.port]]
name      = "jtag_*"
input_ns  = [0, 20.0]
output_ns = [0, 10.0]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name     = "pix_*"
modes    = ["shift"]
input_ns = [0, 5.5]

[[timing.port]]
name      = "axis_*"
modes     = ["shift"]
input_ns  = [0, 3.8]
output_ns = [0, 3.8]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0, 8.0]
output_ns = [0, 8.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn", "jtag_trst_n"]
modes  = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through its own domain's synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn", "jtag_trst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers so that scan controls every reset"

[[crossing]]
scheme = "reset"
from   = ["u_clk_reset.stage2", "u_apb_reset.stage2"]
reason = "each side's released reset is seen by the other side through a reset synchronizer"

# Register bus

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.acknowledge", "u_apb.request_clk_seen"]
reason = "the four-phase request, its acknowledge and the clk side's busy flag are levels, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_write", "u_apb.held_address", "u_apb.held_write_data"]
to     = ["u_regs.*"]
reason = "the write flag, address and write data are held from the request until the acknowledge returns, and the clk side reads them only between its synchronized request and its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.reg_read_data"]
to     = ["u_apb.apb_prdata"]
reason = "the register file holds its read data from the acknowledge until the next request, and the APB side loads it on the synchronized acknowledge; rst_n clears it, and the bridge then ends the transfer with an error and zero data"

[[crossing]]
scheme = "synchroniser"
from   = ["u_store.taken_gray", "u_store.completed_gray"]
reason = "the taken and completed slot counts cross as 3-bit Gray codes, one synchronizer a bit"

# Results port B hand-over

[[crossing]]
scheme   = "synchroniser"
from     = ["u_bist.portb_select", "u_portb_clock.u_sync1.stage2"]
to       = ["u_portb_clock.u_sync0.stage1"]
gated_by = ["u_bist.portb_select"]
reason   = "the clock multiplexer opens its apb_pclk side only when the select is low and the clk side's enable has fallen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.portb_block", "u_bist.portb_select", "u_apb.portb_blocked", "u_apb.portb_select_seen"]
reason = "block and select are levels from the BIST sequencer, and the APB side returns each through a synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_bist.results_pass_b", "u_mbist_results.*"]
to     = ["u_results.u_sram.B_BIST_*"]
modes  = ["func"]
reason = "port B takes its BIST pins only in the March's second pass, after the multiplexer has switched it to clk, which mode mbist times"

[[crossing]]
scheme = "other"
from   = ["u_results.u_sram.B_DOUT"]
to     = ["u_capture_results_b.captured"]
modes  = ["func"]
reason = "the BIST capture of port B is clocked only while the March runs, with port B on clk"

[[crossing]]
scheme = "other"
from   = ["u_apb.results_enable_b", "u_apb.results_address_b", "u_results.u_sram.B_DOUT"]
modes  = ["mbist"]
reason = "APB reads of port B are refused from the block on, and the APB side reports the block only when no read is in flight"

# BIST control and status

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_request", "u_bist.u_tap_sync.stage2"]
reason = "the TAP holds its start request until the clk side's synchronized copy returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.status_done", "u_bist.status_busy"]
reason = "done and busy are levels held by the BIST sequencer"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.status_fail"]
to     = ["u_tap.fail_tck"]
reason = "the fail bits are held from done until the next start, and the TAP copies them on the synchronized rising edge of done"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches, open while clk is low, sit on chain links between clock-tree leaves whose skew would need hold cells in shift, and feed only scan data inputs"

# ---------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------
# Each rail is fed at six taps on the TopMetal2 ring, at a quarter,
# half and three quarters of the die's width on the north and south
# sides (the supply pins of the routed top, die 3,444.48 x 2,498.28 um).

[power]
sources.VDD = [["TopMetal2",  861.12,    6.68], ["TopMetal2", 1722.24,    6.68], ["TopMetal2", 2583.36,    6.68],
               ["TopMetal2",  861.12, 2491.60], ["TopMetal2", 1722.24, 2491.60], ["TopMetal2", 2583.36, 2491.60]]
sources.VSS = [["TopMetal2",  861.12,   17.68], ["TopMetal2", 1722.24,   17.68], ["TopMetal2", 2583.36,   17.68],
               ["TopMetal2",  861.12, 2480.60], ["TopMetal2", 1722.24, 2480.60], ["TopMetal2", 2583.36, 2480.60]]

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-wide, so the byte-lane address bits select nothing"

# ---------------------------------------------------------------
# Release 1.2 targets
# ---------------------------------------------------------------
# Cells on the final database and power at the workload, from the
# area and power recovery of release 1.2, with its timing margins.

[[goal]]
figure = "placed_cells"
max    = 22000

[[goal]]
figure = "power_mw"
max    = 128

[[goal]]
figure = "setup_slack_ns"
min    = 0.25

[[goal]]
figure = "hold_slack_ns"
min    = 0.05
