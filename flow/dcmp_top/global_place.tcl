# ============================================================================
# global_place.tcl
# Output words by their pins, scan segments and supplies after placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Output words
#
# Each of the eight output groups has one clock gate for its 128 output
# flops and one for its 128 skid flops. Global placement spread a group's
# flops over the whole east fence, so each gated tree spanned the die's
# height (230 to 360 ps of insertion below the gate), and the gates, the
# flops and out_data missed setup by up to 590 ps after the tree. Each
# output flop is put in the row of its pin, with its skid flop beside it,
# and each gate at the middle of its flops. Legalization follows.
set fence [$block findRegion fence_east]
if {$fence eq "NULL"} {
  utl::error FLW 966 "The east fence is missing."
}
set box    [lindex [$fence getBoundaries] 0]
set x_high [$box xMax]
set x_low  [$box xMin]
for {set group 0} {$group < 8} {incr group} {
  foreach kind {main skid} {
    set ys_$kind {}
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    set pin [$block findBTerm "out_data\[[expr {128 * $group + $bit}]\]"]
    set pin_box [$pin getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x $x_high
    foreach kind {main skid} {
      set inst [$block findInst "u_collect/gen_group\\\[$group\\\].${kind}_word\\\[$bit\\\]\$_DFF_P_"]
      if {$inst eq "NULL"} {
        utl::error FLW 967 "No $kind flop for bit $bit of output group $group."
      }
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
      lappend ys_$kind $y
    }
  }
  foreach kind {main skid} {
    set gate [$block findInst "u_collect/gen_group\\\[$group\\\].u_${kind}_gate/u_icg"]
    if {$gate eq "NULL"} {
      utl::error FLW 968 "No $kind clock gate for output group $group."
    }
    set ys [set ys_$kind]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setLocation $x_low [expr {round($y) - [[$gate getMaster] getHeight] / 2}]
  }
}
utl::info FLW 969 "Placed 2,048 output flops beside their pins and 16 gates among them."

source $::env(BLOCK_DIR)/scan_stitch.tcl

# Buffers that timing-driven placement inserts come without supply
# connections, and ORFS ties them only at routing.
global_connect
