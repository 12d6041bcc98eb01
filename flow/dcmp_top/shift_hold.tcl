# ============================================================================
# shift_hold.tcl
# Shift-mode hold endpoints of a database at the fast corner
# ============================================================================

# Run in a session of its own: the shift constraints cannot be read over the
# functional ones, whose scan_in delays have a reference pin.
# With scan_en at 1 every clock gate's SE is held high, which makes the
# gate's conditional fall arc true, and OpenSTA then drops the arc that
# carries the rising edge: every gated register would go unclocked and
# untimed (R46: the register port's read data missed shift hold by 53.1 ps
# at sign-off, unseen here). The sequential libraries are read from copies
# without that condition.
set copies $::env(RESULTS_DIR)/shift_liberty
file mkdir $copies
foreach file $::env(FAST_LIB_FILES) {
  if {![string match "*_SEQ_*" [file tail $file]]} {
    read_liberty $file
    continue
  }
  set source [open $file]
  set text   [read $source]
  close $source
  if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "[file tail $file] has no conditional fall arc on an ICG to remove"
  }
  set copy [open $copies/[file tail $file] w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $copies/[file tail $file]
}
read_db $::env(SHIFT_HOLD_ODB)

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/dcmp_top.shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_LIBRARY)/clock_wires.tcl
estimate_parasitics -placement

set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $::env(SHIFT_HOLD_MARGIN)]
set out [open $::env(SHIFT_HOLD_LIST) w]
foreach end $ends {
  set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  puts $out [format "%s\t%s\t%.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_property $end slack]]
}
close $out
utl::info FLW 943 "[llength $ends] shift hold endpoints under $::env(SHIFT_HOLD_MARGIN) ps."
