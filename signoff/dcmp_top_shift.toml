# ----------------------------------------------------------------------------
# dcmp_top_shift.toml
# Shift-mode power and drop of the decompressor top
# ----------------------------------------------------------------------------

include = "signoff/dcmp_top.toml"

# The bench's shift run moves patterns through every chain with the four
# phased scan clocks, so its activity gives the shift-mode power.
[power]
mode     = "shift"
workload = "test=shift"
