# ============================================================================
# regions.tcl
# Fences for the port registers and the dispatcher's control
# ============================================================================

source $::env(BLOCK_DIR)/geometry.tcl

set block [ord::get_db_block]

# The input skid and the output register and skid sit at their pins. Left
# free, the placer pulls each bit towards the column that it serves, up to
# 400 um from its pin.
#
# The dispatcher decides each beat in one cycle from the pointers, credits
# and room of all eight tiles. Left free, that state spreads out to the
# column registers, and the loop gathers 400 ps of wire. It is kept at the
# spine's west end, next to the skid, with the head multiplexer. Only the
# column, descriptor and capture registers of each tile, with their clock
# gates, go to the rings.
#
# The collector's queues and group multiplexers are one crossbar from the
# eight queues to the output words. Left free, the placer spreads the queues
# along the spine towards their tiles, and the crossbar's wires then cost
# 700 ps (6,207 endpoints failing after placement). It is kept at the
# spine's east end, next to the output registers.
#
# The detailed placer keeps a fence's sites for its members, whatever its
# type. So the port fences leave a strip along the die edge for the port
# buffers: a fence over the whole margin left 300 output buffers beside the
# tiles more than 100 rows from a free site. Netlist names keep the
# backslash of escaped brackets.
set spine_west   [expr {$west_margin + $keep_out}]
set north_ring   [lindex [dict get $macro_places "0 low"] 0]
set south_ring   [lindex [dict get $macro_places "4 low"] 0]
set north_bottom [lindex [dict get $macro_places "0 low"] 1]
set rows_low     [expr {$spine_low + $keep_out}]
set rows_high    [expr {$spine_high - $keep_out}]
set die_low      $core_margin
set die_high     [expr {$die_height - $core_margin}]
set buffer_strip 3.24
set collect_west [expr {$die_width - $west_margin - 160.0}]

# Every clock gate enable is forced open by the core reset, so the reset
# register's net reaches gates at both ends of the die in one cycle, and
# those gates are clocked ahead of their flops. Left free, the register
# went to the east end (R19: -173 ps at the west gates). It stands in the
# middle of the spine with its synchronizer.
set reset_x [expr {0.5 * $die_width}]
set reset_y [expr {0.5 * ($spine_low + $spine_high)}]

set fences [list \
  reset [list [list [expr {$reset_x - 6.0}] [expr {$reset_y - 3.0}] [expr {$reset_x + 6.0}] [expr {$reset_y + 3.0}]]] \
       {^u_clk_rst/(rst_top_n|u_core_sync/)} {} \
  west [list [list [expr {$core_margin + $buffer_strip}] $port_band_low [expr {$west_margin - $keep_out}] $port_band_high]] \
       {^u_dispatch/gen_entry\\?\[\d+\\?\]\.|^u_dispatch/in_ready\$} {} \
  east [list [list [expr {$die_width - $west_margin + $keep_out}] $port_band_low \
                   [expr {$die_width - $core_margin - $buffer_strip}] $port_band_high]] \
       {^u_collect/gen_output\\?\[\d+\\?\]\.|^u_collect/(output_(valid|first|last)|read_entry)} {} \
  collect [list [list $collect_west $rows_low [expr {$die_width - $west_margin - $keep_out}] $rows_high]] \
       {^u_collect/} \
       {gen_output\\?\[\d+\\?\]\.|output_(valid|first|last)|read_entry} \
  dispatch [list [list $spine_west $rows_low [expr {$north_ring - $keep_out}] $rows_high] \
                 [list [expr {$north_ring - $keep_out}] $rows_low [expr {$south_ring - $keep_out}] [expr {$north_bottom - $keep_out}]]] \
       {^u_dispatch/} \
       {gen_entry|in_ready\$|gen_tile\\?\[\d+\\?\]\.(column_|descriptor_|rptr_column|done_column|error_column|u_column_gate|u_descriptor_gate)}]

foreach {name boxes pattern exception} $fences {
  set region [odb::dbRegion_create $block fence_$name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
    set area [expr {$area + ($x_high - $x_low) * ($y_high - $y_low)}]
  }
  set group   [odb::dbGroup_create $region fence_$name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    if {[regexp $pattern $inst_name] && ($exception eq "" || ![regexp $exception $inst_name])} {
      $group addInst $inst
      incr members
    }
  }

  # The input skid's head multiplexer stands with the skid, so that only
  # the selected word enters the spine. It has no names of its own: it is
  # the dispatcher's logic that the skid's data flops drive.
  if {$name eq "west"} {
    foreach inst [$group getInsts] {
      if {![string match "*gen_slice*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && [$cell getGroup] eq "NULL" && ![[$cell getMaster] isSequential] \
                && [string match "u_dispatch/*" [$cell getName]]} {
            $group addInst $cell
            incr members
          }
        }
      }
    }
  }

  # The output multiplexers have no names of their own: they are the
  # drivers of the output ports.
  if {$name eq "east"} {
    foreach bterm [$block getBTerms] {
      if {![string match "out_*" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst getGroup] eq "NULL" && [string match "u_collect/*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {!$members} {
    utl::error FLW 956 "The $name fence has no members."
  }
  utl::info FLW 957 [format "Fence %s: %d cells in %.0f um2." $name $members $area]
}
