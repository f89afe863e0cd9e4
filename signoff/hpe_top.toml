# ---------------------------------------------------------------
# hpe_top.toml : block sign-off configuration
# ---------------------------------------------------------------

include = "signoff/hpe_top.limits.toml"
design  = "design.json"

[files]
synth = "build/hpe_top/synth.v"
def   = "build/hpe_top/6_final.def"
gds   = "build/hpe_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hpe_top/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/hpe_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hpe_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hpe_part"
lef  = "build/hpe_part/hpe_part.lef"
gds  = "build/hpe_part/6_final.gds"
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

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------
# Each rail is fed at six taps on the TopMetal2 ring, at a quarter,
# half and three quarters of the die's width on the north and south
# sides (the supply pins of the routed top, die 3,464.64 x 2,539.40 um).

[power]
sources.VDD = [["TopMetal2",  866.16,    7.68], ["TopMetal2", 1732.32,    7.68], ["TopMetal2", 2598.48,    7.68],
               ["TopMetal2",  866.16, 2528.70], ["TopMetal2", 1732.32, 2528.70], ["TopMetal2", 2598.48, 2528.70]]
sources.VSS = [["TopMetal2",  866.16,   15.68], ["TopMetal2", 1732.32,   15.68], ["TopMetal2", 2598.48,   15.68],
               ["TopMetal2",  866.16, 2520.70], ["TopMetal2", 1732.32, 2520.70], ["TopMetal2", 2598.48, 2520.70]]

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-wide, so the byte-lane address bits select nothing"
