# ----------------------------------------------------------------------------
# dcmp_tile.limits.toml
# Specification limits for one decoder tile
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the estimate of 26,000 instances, since synthesis settings alone move the count by half.
cells = 52000

[limits]
# The limit is 3% at 1.25 times peak power, which is 2.4% at the workload's own power.
# The tile takes 0.4% of that and the top 2.0%, because their drops add.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# ----------------------------------------------------------------------------
# Clocks on the tile's clk port
# ----------------------------------------------------------------------------

# functional
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The tile's outline at the frozen RTL: 123.768 x 103.140 um, which is 1.2:1
# at 58% utilization of its placed cells. It may not grow.
[[goal]]
figure = "die_area_um2"
max    = 12800
