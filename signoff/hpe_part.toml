# ---------------------------------------------------------------
# hpe_part.toml : partition sign-off configuration
# ---------------------------------------------------------------

include = "signoff/hpe_part.limits.toml"
design  = "designs/hpe_part.json"

[files]
synth = "build/hpe_part/synth.v"
def   = "build/hpe_part/7_eco.def"
gds   = "build/hpe_part/7_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hpe_part/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/hpe_part/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hpe_part/shift.sdc"]

# The kit's functional model with a coupling fault that the testbench
# switches on for one BIST run
[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_1p_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The top's results memory, for the testbench alone
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------
# Benches
# ---------------------------------------------------------------
# The top's bench drives the partition only from the top's own
# registers, which leave reset with it. This bench drives the pins
# directly, so that the partition's reset release and its BIST done
# are seen at the partition's own ports.

[[extra_bench]]
top       = "part_reset_tb"
files     = ["tb/part_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=reset"]

# Clock gates and SRAM read enables are judged at the cells' own pins,
# to which this bench binds its checkers by module name: the cells keep
# their instances in the RTL and in the flattened designs of the
# mutation check, where the rules of "Closed gates and read enables"
# would otherwise go unseen at the partition's outputs.

[[extra_bench]]
top       = "part_gates_tb"
files     = ["tb/part_gates_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=gates"]

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------
# Every input lands in a flip-flop at its pin and every output leaves
# from one, so the top takes 65% of the period on each side.

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "*"
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously, released through the partition's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizer so that scan controls every reset"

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
# RTL comparison
# ---------------------------------------------------------------
# The RTL reader flattens an unpacked array into one vector with
# element 0 at its top bit, while synthesis names each element.

[[retimed]]
registers = ["u_banks.g_bank*.entry", "u_fft.g_stage*.g_shift.u_butterfly.delay_re",
             "u_fft.g_stage*.g_shift.u_butterfly.delay_im", "u_fft.g_stage*.g_bank.u_butterfly.g_half*.delay_re",
             "u_fft.g_stage*.g_bank.u_butterfly.g_half*.delay_im", "u_fft.stage_valid",
             "u_fft.g_stage*.g_multiply.delay_valid"]
reason    = "the write queue entries, the transform's delay lines and its valid flags are unpacked arrays, which the RTL and the netlist number differently, so they cannot be paired by name"

# ---------------------------------------------------------------
# Release 1.2 targets
# ---------------------------------------------------------------
# Cells on the final database and power at the workload, from the
# area and power recovery of release 1.2, with its timing margins.

[[goal]]
figure = "placed_cells"
max    = 26500

[[goal]]
figure = "power_mw"
max    = 28.5

[[goal]]
figure = "setup_slack_ns"
min    = 0.25

[[goal]]
figure = "hold_slack_ns"
min    = 0.05
