# ----------------------------------------------------------------------------
# dcmp_tile_idle.toml
# Idle power of the decoder tile
# ----------------------------------------------------------------------------

include = "signoff/dcmp_tile.toml"

# The bench's idle run holds the block out of reset with no chunk, so its
# activity gives the idle power that the target compares to the workload's.
[power]
workload = "test=idle"
