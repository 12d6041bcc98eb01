# ============================================================================
# pre_global_place.tcl
# Nets held out of the placer's trial buffering
# ============================================================================

# The timing-driven placer's trial buffering stopped with RSZ-2008 (wire
# step options empty) on the read pointers of the output registers, each of
# which selects 128 output multiplexers in the east fence. Their nets are
# held out of it here, and released after global placement for the repair.
set ::held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_collect/read_entry} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ::held_nets [[$iterm getNet] getName]
    }
  }
}
if {[llength $::held_nets] != 8} {
  utl::error FLW 966 "Found [llength $::held_nets] read pointer nets, not 8."
}
set_dont_touch [get_nets $::held_nets]
utl::info FLW 967 "Held [llength $::held_nets] nets out of trial buffering."
