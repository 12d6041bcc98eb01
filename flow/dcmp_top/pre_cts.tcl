# ============================================================================
# pre_cts.tcl
# Clock wires and ring write clocks before the tree
# ============================================================================

source $::env(FLOW_LIBRARY)/clock_wires.tcl

# Ring write clocks off the tree
#
# The tree builder puts macros on a tree of their own, clocked well before
# the registers that write them. The write clocks are taken off and tapped
# from the registers' tree once it stands.
set ::ring_write_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set iterm [$inst findITerm wclk]
  lappend ::ring_write_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
utl::info FLW 970 "Took [llength $::ring_write_clocks] ring write clocks off the tree."

source $::env(FLOW_LIBRARY)/placement_reach.tcl
