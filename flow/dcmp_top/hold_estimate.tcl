# ============================================================================
# hold_estimate.tcl
# Hold buffers that the placed top would need at the fast corner
# ============================================================================

# Hold is repaired after the clock tree. This session only counts what a
# repair on the placed database inserts, with ideal clocks, and writes
# nothing back.
# The platform's files of each flavour: the kit has a second SIMPLE view at
# FF, which would replace the first.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach family {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    set stem ${vt}_FF_nldm
    read_liberty $lib_dir/asap7sc7p5t_[string map [list %s $stem] $family]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(TILE_VIEWS)/dcmp_tile_fast.lib
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The ring macros take their clocks from an early tap of the column clock,
# about 60 ps ahead of the registers that drive them.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macro_clocks [$inst getName]/rclk [$inst getName]/wclk
  }
}
set_clock_latency -60 [get_pins $macro_clocks]

# The tree will skew neighbouring registers against each other. Each
# allowance joins the hold uncertainty of 8 ps, and the repair runs at the
# middle one.
set report [open $::env(HOLD_REPORT) w]
puts $report "Hold at FF, ideal clocks, ring macros clocked 60 ps early"
puts $report "skew  worst_ps  endpoints"
foreach skew {0 10 20} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -hold [expr {8 + $skew}] $clock
  }
  puts $report [format "%4d  %8.1f  %9d" $skew [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}

set skew 10
foreach clock [all_clocks] {
  set_clock_uncertainty -hold [expr {8 + $skew}] $clock
}
set before [llength [[ord::get_db_block] getInsts]]
if {[catch {repair_timing -hold -hold_margin 0} message]} {
  puts $report "repair stopped: $message"
}
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts $report [format "repair at %d ps of skew: %d cells added, worst %.1f ps, %d endpoints left" $skew $added \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
close $report
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(HOLD_REPORT).paths
