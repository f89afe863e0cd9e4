# ---------------------------------------------------------------
# hpe_part.limits.toml : partition targets from the specification
# ---------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 18000            # planned synthesized cells; the size check allows 1.5 times

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Layers

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Static drop inside the partition at the workload's power.
# 2% at 1.25 times that power is 1.6%, shared 0.4% here and 1.2% at the top.
# The partition's grid measured 0.08% on its routed database, so the share
# moved from 0.7% here to the top's grid, which carries every partition's
# current from the six taps.

[limits]
ir_drop_pct = 0.4

# Filled layout

[decks]
density = true

# Outline at 52% utilization of the frozen design's placed cells and macros
# (53.2% on a 1,659,383 um2 die), as a 3:2 rectangle: about 1,596 x 1,064 um

[[goal]]
figure = "die_area_um2"
max    = 1700000
