# ============================================================================
# views.tcl
# Hand-off views of one level at one corner
# ============================================================================

set corner   $::env(HANDOFF_CORNER)
set out      $::env(HANDOFF_DIR)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_name [dict get {slow SS typical TT fast FF} $corner]

# Standard cells
#
# The platform's files of each flavour: the kit has a second SIMPLE view at
# FF, which would replace the first.
foreach vt {RVT LVT} {
  foreach family {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    set stem ${vt}_${kit_name}_nldm
    read_liberty $lib_dir/asap7sc7p5t_[string map [list %s $stem] $family]
  }
}

# Macros and hardened blocks, %c standing for the corner
foreach view $::env(HANDOFF_MACRO_LIBS) {
  read_liberty [string map [list %c $corner] $view]
}

read_db $::env(HANDOFF_ODB)
set block [[ord::get_db_block] getName]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Constraints of one mode
#
# The Liberty task drops set_driving_cell: write_timing_model would count the
# driver's delay into every arc of the clock port (about 25 ps).
proc mode_text {path keep_drivers} {
  set file [open $path]
  set text [read $file]
  close $file
  set kept {}
  foreach line [split $text "\n"] {
    if {$keep_drivers || ![string match "set_driving_cell*" [string trim $line]]} {
      lappend kept $line
    }
  }
  return [join $kept "\n"]
}

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints as read, one mode a session
# ----------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_spef $out/${block}_$corner.spef
  eval [mode_text $::env(HANDOFF_SDC) 1]
  write_sdc -no_timestamp -digits 4 $out/$block.$mode.sdc
  puts "handoff: $block.$mode.sdc written"
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the three corners' SPEF differ
# only in their header.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out/${block}_$corner.spef
write_spef $spef
read_spef $spef

eval [mode_text $::env(HANDOFF_SDC) 0]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib
puts "handoff: ${block}_$corner.lib written"

if {$corner ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract and netlists, once
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/$block.lef

# Taps, fillers, decaps and end caps stay in the physical netlist alone
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$block.v
write_verilog -include_pwr_gnd $out/$block.phys.v
puts "handoff: $block.lef, $block.v and $block.phys.v written"
