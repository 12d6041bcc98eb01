# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its eight tiles
# ============================================================================

set work   $::env(FLAT_WORK)
set corner $::env(FLAT_CORNER)
file mkdir $work/liberty

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit has two SIMPLE files at FF, and the 211120 one matches SS.
set nldm    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic   {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz}
set release 220123.lib

# An ICG whose SE is held at 1 makes its conditional fall arc true, and
# OpenSTA then drops the default arc that carries the rising edge, so every
# gated register goes unclocked in shift. The sequential libraries are read
# from copies without that condition.
foreach vt {RVT LVT SLVT} {
  dict for {part suffix} $logic {
    read_liberty $nldm/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$suffix
  }

  set name   asap7sc7p5t_SEQ_${vt}_${corner}_nldm_$release
  set source [open $nldm/$name]
  set text   [read $source]
  close $source
  set found [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$found} {
    error "$name has no conditional fall arc on an ICG to remove"
  }
  set copy [open $work/liberty/$name w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $work/liberty/$name
}

# The ring macro has a typical view only, and the SDC derates it.
read_liberty $nldm/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dcmp_top

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq "" || [get_property $cell ref_name] ne "dcmp_tile" || ![get_property $cell is_hierarchical]} {
    error "$tile is not a linked dcmp_tile"
  }
}

# Leaf instances without a Liberty cell
set links    [open $work/links.rpt w]
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    puts $links "unlinked [get_full_name $cell] [get_property $cell ref_name]"
    incr unlinked
  }
}
puts $links "unlinked cells $unlinked"
close $links

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each tile copy takes the tile's own extraction under its instance path.
# Without SPEF the drivers are only counted, since every one is listed.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
sta::redirect_string_begin
if {$::env(FLAT_TOP_SPEF) ne ""} {
  report_parasitic_annotation -report_unannotated
} else {
  report_parasitic_annotation
}
set annotation_text [sta::redirect_string_end]

# A driver whose net reaches no other pin or port has no wire to annotate:
# the tree's dummy loads (clkload*) drive nothing, and the unread reg_wdata
# bits reach no cell. Each listed driver is marked loaded or sinkless.
proc has_sink {name} {
  set pin  [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {$port ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  foreach other [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if {[get_full_name $other] ne $name} {
      return 1
    }
  }
  return 0
}

set annotation [open $work/annotation.rpt w]
set kind ""
foreach line [split $annotation_text "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
    puts $annotation $line
  } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
    puts $annotation "[expr {[has_sink $name] ? {loaded} : {sinkless}}] $kind $name"
  } elseif {[string trim $line] ne ""} {
    puts $annotation $line
  }
}
close $annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures on the built tree.
set ::clock_tree_built 1
source $::env(FLAT_SDC)

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled      1

# Reference pins that the port budgets took
set references [open $work/references.rpt w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $references "reference [join [split $key ,]]"
}
close $references

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_setup -verbose > $work/checks.rpt

# Appending redirects and a Tcl channel on one file gave repeated lines, so
# the slack reports are gathered as text and written once.
sta::redirect_string_begin
report_worst_slack -max -digits 2
report_tns         -max -digits 2
report_worst_slack -min -digits 2
report_tns         -min -digits 2
set text [sta::redirect_string_end]
set slack [open $work/slack.rpt w]
puts -nonewline $slack $text
puts $slack "violating endpoints max [sta::endpoint_violation_count max]"
puts $slack "violating endpoints min [sta::endpoint_violation_count min]"
close $slack

report_checks -path_delay max -group_path_count 1 -sort_by_slack -format summary -digits 2 > $work/worst_max.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format summary -digits 2 > $work/worst_min.rpt

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 2 > $work/paths_max.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 2 > $work/paths_min.rpt
