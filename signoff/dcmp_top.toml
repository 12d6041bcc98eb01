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
# functional pins get 40% of the period outside, the scan pins 10%.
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

# The registers behind out_ready form a clock branch of their own, which the
# tree aims 20 ps after the registers' mean at SS to widen out_ready's setup
# budget (the flow's ready_lag). Their hold from the port is repaired in the
# flow like any other.
[[timing.offset]]
name   = ["u_collect/gen_pin*.pin_n*", "u_collect/gen_pin*.state_n*", "u_collect/gen_pin*.valid_n*",
          "u_collect/control_n*", "u_collect/out_valid_n*", "u_collect/event_chunk_out*",
          "u_collect/credit_return*"]
reason = "clocked after the mean on a branch of their own for the setup budget of out_ready"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "pin resets, synchronized in their own domains and, for the register port's link, each in the other domain"

# Scan data in functional mode
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_en is held at 0 in func, so no scan_in bit reaches a captured value (make scan-func-proof on both final netlists)"

# Register port handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack", "u_regs.cross_request"]
reason = "request and acknowledge of the four-phase handshake, two flops each way"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.link_fresh", "u_regs.link_toggle"]
reason = "the core's link flag into clk_reg and the register side's toggle into clk_core, two flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cross_address", "u_regs.cross_wdata", "u_regs.cross_write"]
to     = ["u_regs.core_value", "u_regs.pause", "u_regs.status"]
reason = "held in clk_reg while the request is high, used in clk_core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_value"]
to     = ["u_regs.reg_rdata"]
reason = "held in clk_core while the acknowledge is high, taken in clk_reg only behind the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# No register has write bits above bit 4 (CTRL takes bit 0, CLEAR bits 4:0).
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits that no register holds"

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
