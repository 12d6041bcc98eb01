# ============================================================================
# check.tcl
# Read a block's hand-off views as the chip would
# ============================================================================

set block    $::env(CHECK_BLOCK)
set clocks   $::env(CHECK_CLOCKS)
set untimed  $::env(CHECK_UNTIMED)
set failures 0

proc fail {text} {
  global failures
  puts "CHECK FAIL $text"
  incr failures
}

proc finish {} {
  global failures
  puts "CHECK DONE $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Abstract, in OpenROAD only
# ----------------------------------------------------------------------------

set openroad [expr {[info commands ord::get_db] ne ""}]
if {$openroad} {
  if {[catch {
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_LEF)
  } message]} {
    fail "LEF not read: $message"
    finish
  }
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    fail "no macro $block in $::env(CHECK_LEF)"
    finish
  }
  if {![$master isBlock]} {
    fail "macro $block is not of class BLOCK"
  }
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  puts [format "abstract  %s, %.3f x %.3f um, %d pins" $block $width $height [llength [$master getMTerms]]]

  # Pins by layer and edge
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set boxes 0
      foreach mpin [$mterm getMPins] {
        incr boxes [llength [$mpin getGeometry]]
      }
      if {$boxes == 0} {
        fail "supply pin [$mterm getName] has no shape"
      }
      puts [format "supply    %-6s %d shapes" [$mterm getName] $boxes]
      continue
    }
    set box [$mterm getBBox]
    set layer ""
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
      }
    }
    if {$layer eq ""} {
      fail "pin [$mterm getName] has no shape"
      continue
    }
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$width - $x}]] \
      [list south $y] [list north [expr {$height - $y}]]]] 0 0]
    dict incr sides "$side $layer"
  }
  dict for {key count} $sides {
    puts [format "pins      %-6s %-3s %5d" {*}$key $count]
  }
}

# ----------------------------------------------------------------------------
# Timing model and a wrapper that instantiates the block
# ----------------------------------------------------------------------------

if {[catch {read_liberty $::env(CHECK_LIB)} message]} {
  fail "Liberty not read: $message"
  finish
}
set cells [get_lib_cells -quiet */$block]
if {[llength $cells] != 1} {
  fail "[llength $cells] cells named $block in $::env(CHECK_LIB)"
  finish
}
set library [get_name [get_property $cells library]]
puts "liberty   $library"

if {[catch {
  read_verilog $::env(CHECK_WRAPPER)
  link_design chip
} message]} {
  fail "wrapper not linked: $message"
  finish
}

# Every port bit of the netlist has a Liberty pin, and an abstract pin in
# OpenROAD. The model lists the supply pins as plain pins, which the netlist
# does not have.
set groups {}
foreach {name direction width} $::env(CHECK_PORTS) {
  set bits [list $name]
  if {$width} {
    set bits {}
    for {set index 0} {$index < $width} {incr index} {
      lappend bits "$name\[$index\]"
    }
  }
  dict set groups $name [dict create direction $direction bits $bits]
  foreach bit $bits {
    if {[llength [get_lib_pins -quiet $library/$block/$bit]] == 0} {
      fail "no Liberty pin $bit"
    }
    if {$openroad && [$master findMTerm $bit] eq "NULL"} {
      fail "no abstract pin $bit"
    }
  }
}
set declared {}
dict for {name group} $groups {
  foreach bit [dict get $group bits] {
    dict set declared $bit 1
  }
}
foreach pin [get_pins u_block/*] {
  set bit [get_property $pin lib_pin_name]
  if {![dict exists $declared $bit] && $bit ni {VDD VSS}} {
    fail "Liberty pin $bit is no port of the netlist"
  }
}

# ----------------------------------------------------------------------------
# Clocks and arcs
# ----------------------------------------------------------------------------

foreach clock $clocks {
  set pin [get_lib_pins -quiet $library/$block/$clock]
  if {![llength $pin] || ![get_property $pin is_clock]} {
    fail "$clock is not a clock pin of the model"
  }
}

# Roles of each bit's arcs, from the clock pins
set roles {}
foreach clock $clocks {
  set pin [get_pins -quiet u_block/$clock]
  if {![llength $pin]} {
    fail "no port $clock"
    continue
  }
  foreach edge [get_timing_edges -from $pin] {
    set bit [get_property [get_property $edge to_pin] lib_pin_name]
    dict lappend roles $bit "$clock [$edge role]"
  }
}

puts ""
puts [format "%-12s %-6s %5s  %-10s %-22s %5s  %s" port dir bits clock arcs timed unread]
dict for {name group} $groups {
  set direction [dict get $group direction]
  set count [llength [dict get $group bits]]
  set kinds {}
  set timed 0
  set unread 0
  foreach bit [dict get $group bits] {
    if {$bit in $::env(CHECK_UNREAD)} {
      incr unread
    } elseif {[dict exists $roles $bit]} {
      incr timed
      foreach role [dict get $roles $bit] {
        if {$role ni $kinds} {
          lappend kinds $role
        }
      }
    }
  }
  set clock [lsort -unique [lmap role $kinds { lindex $role 0 }]]
  set arcs [lsort -unique [lmap role $kinds { lrange $role 1 end }]]
  if {$name in $clocks} {
    set arcs "clock"
    set timed $count
  }
  puts [format "%-12s %-6s %5d  %-10s %-22s %5d  %d" $name $direction $count [join $clock ,] [join $arcs ,] $timed $unread]

  # Static and asynchronous pins are named; every other bit needs arcs
  set exempt 0
  foreach pattern $untimed {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {!$exempt && $timed + $unread < $count} {
    fail "$name: [expr {$count - $timed - $unread}] of $count bits have no arc to a clock"
  }
  set needed {setup hold}
  foreach pattern $::env(CHECK_SETUP_ONLY) {
    if {[string match $pattern $name]} {
      set needed {setup}
    }
  }
  foreach role $needed {
    if {$direction eq "input" && !$exempt && $name ni $clocks && $role ni $arcs} {
      fail "$name: input without $role arcs"
    }
  }
}
finish
