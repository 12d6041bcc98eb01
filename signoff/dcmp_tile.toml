# ----------------------------------------------------------------------------
# dcmp_tile.toml
# Sign-off configuration of the hardened decoder tile
# ----------------------------------------------------------------------------

include = "signoff/dcmp_tile.limits.toml"
design  = "designs/dcmp_tile.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcmp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every tile port is registered next to its pin, so 60% of the period is
# given to the top's wires and repeaters.
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# ----------------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/dcmp_tile/synth.v"
odb   = "build/flow/dcmp_tile/eco.odb"
gds   = "build/flow/dcmp_tile/eco.gds"
