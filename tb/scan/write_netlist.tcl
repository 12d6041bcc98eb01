# ============================================================================
# write_netlist.tcl
# Netlist of a placed or routed database for simulation
# ============================================================================

read_db $::env(NETLIST_ODB)

# Taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
