# ============================================================================
# column_bypass.tcl
# Column clocks ahead of the tree builder's balancing delay
# ============================================================================

# The tree builder balances each tile's clock pin against the top's
# registers as if the pin were a register, and puts chains of delay buffers
# in front of the column multiplexers. The tile's own tree then comes on top
# of that. The tiles must see their pins early by their own tree instead,
# so every delay buffer whose loads are column multiplexers alone is taken
# out, its loads moved to its input.
set block [ord::get_db_block]

proc buffer_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      lappend sinks {*}[buffer_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc column_only {net} {
  foreach inst [buffer_sinks $net] {
    if {![string match "u_clk_rst/gen_column_clock*u_column_mux/u_mux" [$inst getName]]} {
      return 0
    }
  }
  return 1
}

set removed 0
foreach mux [$block getInsts] {
  if {![string match "u_clk_rst/gen_column_clock*u_column_mux/u_mux" [$mux getName]]} {
    continue
  }
  set net [[$mux findITerm A1] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {[string match "*delaybuf_*" [$driver getName]] && [column_only $net]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set net $input
  }
}
utl::info FLW 976 "Removed $removed delay buffers that fed only the column multiplexers."
