# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks of a placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a name in the SDC matches nothing, so its warning
# procedure is wrapped to count those names.
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_plain $id $message
}
read_sdc $::env(CHECK_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
foreach message $::unmatched {
  lappend failures "SDC name matches nothing: $message"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift every register behind a gate would read as unclocked. The held
# enable then moves from the port to the scan flops' SE pins, and the gates
# pass the clock as they do on silicon.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set gate_enables [expr {[llength $gates] ? [get_pins -of_objects $gates -filter "name == SE"] : {}}]
if {[llength $gate_enables] && [sta::pin_sim_logic_value [lindex $gate_enables 0]] eq "1"} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  utl::info FLW 942 "scan_en held at the scan flops, free at [llength $gate_enables] clock gates."
}

estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unclocked, unconstrained or looped timing"
}
report_checks -unconstrained -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  } elseif {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro [$inst getName] is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
utl::info FLW 941 "[llength $macros] macros checked."

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The grid in one piece, and every cell's supply pins on it. Cells are not
# yet legal after global placement, so the grid is checked without them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "supply net [$net getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "CI FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI PASS [file tail $::env(CHECK_SDC)]"
