# ----------------------------------------------------------------------------
# dcmp_tile_shift.toml
# Shift-mode power and drop of the decoder tile
# ----------------------------------------------------------------------------

include = "signoff/dcmp_tile.toml"

# The bench's shift run moves patterns through every chain with the four
# phased scan clocks, so its activity gives the shift-mode power.
[power]
mode     = "shift"
workload = "test=shift"
