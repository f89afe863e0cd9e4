# ---------------------------------------------------------------
# hpe_top.limits.toml : block targets from the specification
# ---------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 13000            # planned synthesized cells of the top's own logic; the size check allows 1.5 times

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

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "jtag_tck"
modes          = ["func", "mbist", "shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# Port budgets

[[timing.port]]
name     = "pix_*"
modes    = ["func", "mbist"]
input_ns = [0.0, 5.5]

[[timing.port]]
name      = "axis_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "apb_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Layers

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Static drop in the top's grid at the workload's power, partitions included.
# 2% at 1.25 times that power is 1.6%, shared 1.2% here and 0.4% in a partition.

[limits]
ir_drop_pct = 1.2

# Filled layout

[decks]
density = true

# Outline: four partitions at 52% (1.70e6 um2 each) in a 2 x 2 array with
# 30 um channels (6.95e6 um2), the top's own cells and two SRAMs at 52%
# (1.24e6 um2), and about 70 um a side for the ring and the pins

[[goal]]
figure = "die_area_um2"
max    = 9000000

# Throughput and latency from the workload run of the testbench

[[goal]]
figure = "bench_frame_cycles"
max    = 9216

[[goal]]
figure = "bench_latency_cycles"
max    = 2800
