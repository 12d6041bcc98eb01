# ============================================================================
# eco_branches.tcl
# Slack around each delayed clock branch in one mode and corner
# ============================================================================

# One session a mode and corner, as at sign-off. A branch is a clock gate or
# an ungated branch buffer that the tree's balancing put behind a chain of
# delay buffers. For the registers below it the list gives the worst setup
# and hold slack where they capture (data, scan and enable inputs) and where
# they launch (outputs), so that the ECO can move the branch's clock by
# changing the chain's flavour.
set mode     $::env(ECO_LIST_MODE)
set corner   $::env(ECO_LIST_CORNER)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set view     [dict get {SS slow TT typical FF fast} $corner]

# Sequential libraries without the clock gate's conditional fall arc, as in
# eco_list.tcl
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
  set copy [open $copies/branches_${mode}_$name w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $copies/branches_${mode}_$name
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
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Branches behind delay chains
# ----------------------------------------------------------------------------

proc branch_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "ICG*" $master]} {
    set input [$inst findITerm CLK]
  } elseif {[string match "tree_ungated_*" [$inst getName]]} {
    set input [$inst findITerm A]
  } else {
    continue
  }
  set chain {}
  set driver [branch_driver $input]
  while {$driver ne "NULL" && [string match "tree_delay_*" [$driver getName]]} {
    if {[llength [[[$driver findITerm Y] getNet] getITerms]] != 2} {
      break
    }
    lappend chain [$driver getName]
    set driver [branch_driver [$driver findITerm A]]
  }
  if {[llength $chain]} {
    dict set roots [$inst getName] $chain
  }
}

# Register pins below a branch root, through clock buffers and gates. A
# gate's enable captures like a data input.
proc branch_pins {root} {
  set inst  [[ord::get_db_block] findInst $root]
  set output [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set captures {}
  set launches {}
  set nets [list [[$inst findITerm $output] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set master [$load getMaster]
      if {[string match "BUF*" [$master getName]]} {
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      set gate [string match "ICG*" [$master getName]]
      foreach other [$load getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {[[$other getMTerm] getName] in {CLK GCLK}} {
          continue
        }
        set pin [$load getName]/[[$other getMTerm] getName]
        if {[$other isInputSignal]} {
          lappend captures $pin
        } elseif {[$other isOutputSignal]} {
          lappend launches $pin
        }
      }
      if {$gate} {
        lappend nets [[$load findITerm GCLK] getNet]
      }
    }
  }
  return [list $captures $launches]
}

proc branch_worst {pins property} {
  set worst 1e6
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 912 "Pin $name is not in the design."
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One line a branch, then one for each capture pin with its own slack, so
# that the ECO can tell the hold misses of a move that delay cells can mend
# from those that bind it
set out [open $::env(ECO_LIST_OUT) w]
dict for {root chain} $roots {
  lassign [branch_pins $root] captures launches
  puts $out [format "branch\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $mode $corner $root [join $chain ,] \
    [branch_worst $captures slack_max] [branch_worst $captures slack_min] \
    [branch_worst $launches slack_max] [branch_worst $launches slack_min]]
  foreach name $captures {
    set pin  [sta::find_pin $name]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold]} {
      set hold 1e6
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      set setup 1e6
    }
    puts $out [format "pin\t%s\t%s\t%s\t%s\t%.1f\t%.1f" $mode $corner $root $name $setup $hold]
  }
}
close $out
utl::info FLW 913 "$mode $corner: [dict size $roots] branches behind delay chains."
