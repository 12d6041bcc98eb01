# ============================================================================
# scan_swap.tcl
# Swap plain flops for scan flops of equal drive
# ============================================================================

set db           [ord::get_db]
set block        [ord::get_db_block]
set scan_swapped 0
set scan_skipped {}
set scan_other   {}

# Plain flops and the ones that stay plain
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    if {![string match ICG* [$master getName]]} {
      lappend scan_other "$name [$master getName]"
    }
    continue
  }

  # A synchronizer's first stage samples a foreign signal and stays a plain flop.
  if {[string match $::env(SCAN_SKIP_PATTERN) $name]} {
    lappend scan_skipped $name
    continue
  }
  lappend plain [list $inst SDFHx${drive}_ASAP7_75t_$vt]
}

# The scan flop has two more pins, which swapMaster refuses, so a new
# instance of the old name takes over the old one's nets. SE and SI stay
# open until the chains are stitched after global placement: an unbuffered
# enable on every flop would only stall timing repair until then.
foreach entry $plain {
  lassign $entry inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr scan_swapped
}

# Report
utl::info FLW 901 "Scan swap: $scan_swapped flops swapped, [llength $scan_skipped] synchronizer stages kept."
foreach name $scan_skipped {
  utl::info FLW 902 "Kept plain: $name"
}
foreach entry $scan_other {
  utl::warn FLW 903 "Sequential cell without a scan twin: $entry"
}
