# ----------------------------------------------------------------------------
# dcmp_top.toml
# Sign-off configuration of the top with eight tiles
# ----------------------------------------------------------------------------

include = "signoff/dcmp_top.limits.toml"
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
odb   = "build/flow/dcmp_top/final.odb"
gds   = "build/flow/dcmp_top/final.gds"
