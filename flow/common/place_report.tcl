# ============================================================================
# place_report.tcl
# Timing, threshold mix and DEF of the placed block
# ============================================================================

set report_file $::env(REPORTS_DIR)/place_timing.rpt

# Timing at the stage's corner, ideal clocks, estimated wires
report_wns -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file

# Threshold mix of the logic cells
set counts [dict create R 0 L 0 SL 0]
set total  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr total
  }
}
set mix [open $::env(REPORTS_DIR)/place_vt.rpt w]
dict for {vt count} $counts {
  puts $mix [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $mix

write_def $::env(RESULTS_DIR)/3_place.def
