# ============================================================================
# pdn.tcl
# Power grid of the top from the rails to M9
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps as in the tile, M7 across the tiles and the M8/M9
# mesh under the bumps. The M8 and M9 straps come in pairs every 10 um, so
# that every 20 um pad covers two straps of its own rail. The M9 straps are
# the supply pins that the bumps land on.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.000
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.500
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.500
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen puts the V6 and V8 cuts closer than the deck allows, so their
# pitch is set here.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tile's supply pins are its M6 straps, reached from the M7 straps above.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells dcmp_tile -halo 0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Ring macros
# ----------------------------------------------------------------------------

# The macro's supply pins run across it on M4, so M5 straps over the macro
# cross them and meet the core grid's M6.
define_pdn_grid -name ring -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo $::env(TOP_KEEP_OUT)
add_pdn_stripe -grid ring -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid ring -layers {M4 M5}
add_pdn_connect -grid ring -layers {M5 M6}
