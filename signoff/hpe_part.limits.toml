# ---------------------------------------------------------------
# hpe_part.limits.toml : partition targets from the specification
# ---------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000            # ceiling: twice the planned 18,000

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
# 2% at 1.25 times that power is 1.6%, shared 0.7% here and 0.9% at the top.

[limits]
ir_drop_pct = 0.7

# Filled layout

[decks]
density = true
