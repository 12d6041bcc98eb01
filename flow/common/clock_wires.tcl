# ============================================================================
# clock_wires.tcl
# Clock wire parasitics of the tree's own layers
# ============================================================================

# The platform's estimate for clock wires is 51 ohm/um, more than any layer
# that the tree uses. The tree's trunks and leaves run on M5 and below, and
# M5 has 19 ohm/um.
set_wire_rc -clock -layer M5
