# ============================================================================
# pre_route.tcl
# Clock wires and layer capacity before global routing
# ============================================================================

source $::env(FLOW_LIBRARY)/clock_wires.tcl

# Layer capacity
#
# With the platform's flat 0.25, global routing loaded M2 to 52% and M3 to
# 43% while M5 and M6 stayed under 7%, and detailed routing of the tile
# started from 18,874 violations and took 4 hours 10 minutes. Less capacity
# on the two lowest layers keeps room there for pin access and moves long
# wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
