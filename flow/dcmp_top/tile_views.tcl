# ============================================================================
# tile_views.tcl
# Abstract and one corner's timing view of a hardened block
# ============================================================================

# One session writes one corner: with several corners loaded, every view
# gets the slow corner's clock-to-output, which hides hold at the top.
set corner   $::env(VIEW_CORNER)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_name [dict get {slow SS typical TT fast FF} $corner]

# The platform's files of each flavour: the kit has a second SIMPLE view at
# FF, which would replace the first.
foreach vt {RVT LVT} {
  foreach family {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    set stem ${vt}_${kit_name}_nldm
    read_liberty $lib_dir/asap7sc7p5t_[string map [list %s $stem] $family]
  }
}
read_db $::env(VIEW_ODB)

# The block's constraints without set_driving_cell: write_timing_model would
# count the driver's delay into every arc of the clock port (about 25 ps).
# With the tree built, the port budgets count from its mean arrival.
set extract    [expr {$::env(VIEW_PARASITICS) eq "extract"}]
set propagated [expr {$::env(VIEW_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
set sdc [open $::env(VIEW_SDC)]
set text [read $sdc]
close $sdc
set kept {}
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend kept $line
  }
}

# Parasitics
#
# A routed block is extracted and its tree propagated, so that every arc
# carries the clock's insertion delay. A placed one gets estimates.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$extract} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(VIEW_DIR)/[[ord::get_db_block] getName]_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
eval [join $kept "\n"]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set block [[ord::get_db_block] getName]
set view  $::env(VIEW_DIR)/${block}_$corner.lib
write_timing_model -library_name ${block}_$corner -cell_name $block $view

# An ideal-clock view leaves out the clock tree path arcs. With ideal clocks
# at the top, OpenSTA takes that delay off the clock pin's arrival, which
# suits a view whose arcs include the tree, and would count it twice here.
if {!$propagated} {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set kept  {}
  set group {}
  foreach line $lines {
    if {[llength $group] || [string trim $line] eq "timing() \{"} {
      lappend group $line
      set depth 0
      foreach item $group {
        incr depth [expr {[string length $item] - [string length [string map {"\{" ""} $item]]}]
        incr depth [expr {[string length [string map {"\}" ""} $item]] - [string length $item]}]
      }
      if {$depth == 0} {
        if {![string match "*_clock_tree_path;*" [join $group "\n"]]} {
          lappend kept {*}$group
        }
        set group {}
      }
      continue
    }
    lappend kept $line
  }
  set file [open $view w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
if {$corner eq "slow" && !([info exists ::env(VIEW_LEF)] && !$::env(VIEW_LEF))} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$block.lef
}
