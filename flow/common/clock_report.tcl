# ============================================================================
# clock_report.tcl
# Insertion delay, port register skew and hold buffers
# ============================================================================

# Times are the registers' active edges, midway between early and late, as
# the port budgets count them, with both corners loaded.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner kit_name} {slow SS fast FF} {
  foreach vt {RVT LVT} {
    foreach family {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list %s ${vt}_${kit_name}_nldm] $family]
    }
  }
}
foreach {corner views} [list slow $::env(CLOCK_SLOW_MACROS) fast $::env(CLOCK_FAST_MACROS)] {
  foreach view $views {
    read_liberty -corner $corner $view
  }
}
read_db $::env(CLOCK_ODB)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_LIBRARY)/clock_wires.tcl
if {$::env(CLOCK_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(CLOCK_REPORT).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(CLOCK_REPORT) w]
set block  [ord::get_db_block]
puts $report "parasitics $::env(CLOCK_PARASITICS), database $::env(CLOCK_ODB)"
puts $report ""

# ----------------------------------------------------------------------------
# Insertion delay by clock and corner
# ----------------------------------------------------------------------------

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts $report [format "%-12s %-6s %8s %10s %10s %10s" clock corner sinks "min ps" "mean ps" "max ps"]
dict for {clock pins} $latencies {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    set sum [tcl::mathop::+ {*}$values]
    puts $report [format "%-12s %-6s %8d %10.1f %10.1f %10.1f" $clock $corner [llength $values] \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {$sum / [llength $values] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  }
}

# ----------------------------------------------------------------------------
# Skew at port registers
# ----------------------------------------------------------------------------

# Clock ports and the static test controls reach every register, so they
# make no port registers.
set static {scan_en test_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend static [get_full_name $source]
  }
}

set port_registers {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $static} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } elseif {$direction eq "output"} {
    set ends [get_fanin -to $port -startpoints_only -flat]
  } else {
    continue
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    dict set port_registers $inst 1
  }
}

set arrivals {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $port_registers $inst]} {
      continue
    }
    dict for {corner time} $corners {
      dict lappend arrivals "$clock $corner" $time
    }
  }
}
puts $report ""
puts $report [format "%-12s %-6s %8s %10s %10s %10s" clock corner "port regs" "min ps" "max ps" "skew ps"]
dict for {key values} $arrivals {
  lassign $key clock corner
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "%-12s %-6s %8d %10.1f %10.1f %10.1f" $clock $corner [llength $values] \
    [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
}

# ----------------------------------------------------------------------------
# Clock gates, tree and hold buffers
# ----------------------------------------------------------------------------

set counts [dict create hold 0 clock 0 gates 0]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "hold*" $name]} {
    dict incr counts hold
  } elseif {[string match "clkbuf*" $name] || [string match "clkload*" $name] || [string match "delaybuf*" $name]} {
    dict incr counts clock
  }
  if {[string match "ICG*" $master]} {
    dict incr counts gates
  }
}
# Root cells against the clock pins
set micron [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "CLOCK" && ![string match "clk*" [$bterm getName]] && ![string match "scan_clk*" [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pins [list [$bterm getName] [$box xCenter] [$box yCenter]]
}
puts $report ""
puts $report [format "%-48s %10s %10s %-10s %10s" "root cell" "x um" "y um" "pin" "from pin"]
foreach inst [$block getInsts] {
  set match 0
  foreach pattern $::env(CLOCK_ROOT_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set match 1
    }
  }
  if {!$match} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set distance 1e12
  foreach pin $pins {
    lassign $pin name px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $name
    }
  }
  puts $report [format "%-48s %10.2f %10.2f %-10s %10.2f" [$inst getName] [expr {$x / double($micron)}] \
    [expr {$y / double($micron)}] $nearest [expr {$distance / double($micron)}]]
}

puts $report ""
puts $report "hold buffers  [dict get $counts hold]"
puts $report "tree cells    [dict get $counts clock]"
puts $report "clock gates   [dict get $counts gates]"
close $report
