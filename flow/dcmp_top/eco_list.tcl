# ============================================================================
# eco_list.tcl
# Hold endpoints of the routed top in one mode and corner
# ============================================================================

# One session a mode and corner, as at sign-off: with several corners loaded
# the ECO's own count read setup 11.5 ps better than sign-off on R46, and
# the shift constraints cannot be read over the functional ones.
set mode     $::env(ECO_LIST_MODE)
set corner   $::env(ECO_LIST_CORNER)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set view     [dict get {SS slow TT typical FF fast} $corner]

# A clock gate whose SE or ENA is held at 1 passes no rising edge in
# OpenSTA with the kit's conditional fall arc, so the sequential libraries
# are read from copies without it, or the gated registers go untimed.
set copies $::env(RESULTS_DIR)/eco_list/liberty
file mkdir $copies
foreach vt {RVT LVT} {
  foreach family {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list %s ${vt}_${corner}_nldm] $family]
  }
  set name   asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set source [open $lib_dir/$name]
  set text   [read $source]
  close $source
  if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "$name has no conditional fall arc on an ICG to remove"
  }
  set copy [open $copies/${mode}_$name w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $copies/${mode}_$name
}
read_liberty $lib_dir/fakeregfile_128x64.lib
set views [file dirname [lsearch -inline -glob $::env(FAST_LIB_FILES) */dcmp_tile_fast.lib]]
read_liberty $views/dcmp_tile_$view.lib
read_db $::env(ECO_LIST_ODB)
read_spef $::env(ECO_LIST_SPEF)

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/dcmp_top.$mode.sdc
set_propagated_clock [all_clocks]

# Hold endpoints under the margin
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $::env(ECO_HOLD_MARGIN)]
set out [open $::env(ECO_LIST_OUT) w]
set own {}
foreach end $ends {
  set pin   [get_property $end endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  puts $out [format "%s\t%s\t%s\t%s\t%.1f" $mode $corner [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [get_property $end slack]]
  lappend own "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
}

# Setup slack at the pins that other sessions and this one listed, for the
# room that their delay cells may take
if {[info exists ::env(ECO_LIST_PINS)] && $::env(ECO_LIST_PINS) ne ""} {
  set file [open $::env(ECO_LIST_PINS)]
  foreach line [lsort -unique [concat [split [string trim [read $file]] "\n"] $own]] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] inst_name pin_name
    set pin [sta::find_pin $inst_name/$pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 927 "Pin $inst_name/$pin_name is not in the design."
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      set setup 1e6
    }
    puts $out [format "room\t%s\t%s\t%.1f" $inst_name $pin_name $setup]
  }
  close $file
}
close $out
utl::info FLW 926 "$mode $corner: [llength $ends] hold endpoints under $::env(ECO_HOLD_MARGIN) ps."
