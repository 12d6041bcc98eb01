# ----------------------------------------------------------------------------
# dcmp_top.limits.toml
# Specification limits for the top with eight tiles
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the estimate of 15,000 instances of the top's own logic, since synthesis
# settings alone move the count by half.
cells = 30000

[limits]
# The limit is 3% at 1.25 times peak power, which is 2.4% at the workload's own power.
# The top takes 2.0% of that and each tile 0.4%, because their drops add.
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# functional
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift, four phases a quarter period apart
[[timing.clock]]
name           = "scan_clk*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# NoC input
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# value output to the tensor buffer
[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# sustained decode rate on the workload run
[[goal]]
figure = "bench_values_per_cycle"
min    = 63.5

# The top's outline at the frozen RTL: four tiles a row with channels of at
# most 10 um, two rows about the spine, 603.720 x 321.840 um. It may not grow.
[[goal]]
figure = "die_area_um2"
max    = 194400
