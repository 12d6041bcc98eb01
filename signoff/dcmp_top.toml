# ----------------------------------------------------------------------------
# dcmp_top.toml
# Sign-off configuration of the top with eight tiles
# ----------------------------------------------------------------------------

# The bump sources are written from the floorplan by make top-bumps.
include = ["signoff/dcmp_top.limits.toml", "signoff/dcmp_top.bumps.toml"]
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "dcmp_tile"
lef  = "build/views/dcmp_tile.lef"
gds  = "build/views/dcmp_tile.gds"
lib  = { slow = "build/views/dcmp_tile_slow.lib", typical = "build/views/dcmp_tile_typical.lib", fast = "build/views/dcmp_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan pins in functional mode, timed at the core clock like the NoC ports
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# In shift the top's registers and the tiles run on the scan clocks. The
# functional pins and the resets get 40% of the period outside, the scan
# pins 10%.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "rst_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# Clocks, resets and mode pins have a driver and no budget
[[timing.port]]
name      = "clk_*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "scan_clk*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "rst_*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "test_mode"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "scan_en"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "pin resets, synchronized in their own domains"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# ----------------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/dcmp_top/synth.v"
odb   = "build/flow/dcmp_top/eco.odb"
gds   = "build/flow/dcmp_top/eco.gds"
