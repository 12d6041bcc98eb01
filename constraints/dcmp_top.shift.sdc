# ============================================================================
# dcmp_top.shift.sdc
# Scan shift constraints of the decompressor top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Four phases a quarter period apart. Column p's tiles shift on scan_clk<p>,
# and the top's own registers on scan_clk0. A tile's last flop launches at
# 2.5p ns and the top captures at 10 ns, so these crossings are timed as they
# stand and need no lockup latch.
create_clock -name scan_clk0 -period 10000 -waveform {0    5000}  [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500}  [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]
set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold  8   [get_clocks scan_clk*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds test_mode high: every clock mux passes its scan clock, and the
# synchronized resets are held inactive.
set_case_analysis 1 [get_ports test_mode]

# Shift holds scan_en high, so every scan flop takes SI and every clock gate
# passes the clock.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# The tiles' timing views carry no transition limit on their inputs, so a
# net that only a tile reads was never buffered for slew (R31: 1,460 ps at
# u_tile3/chk_len[3]). The library's own limit is set on the whole design.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The ring macro has a typical view only, so its delays and its setup and
# hold checks carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Mean arrival of a scan clock at the registers of its two tiles, once the
# tree is built. With the tiles as timing views the helper finds no register
# on scan_clk1 to 3 and counts from the ideal edge, 0.76 to 0.80 ns before
# the tiles' flops see it at SS (R34). Each view's registers are taken at its
# clock pin plus the view's internal latency instead. Views written from a
# placed tile, as for an early run on the synthesized top, have ideal clocks
# and no internal latency, and there the helper's reference stands.
proc tile_register_mean {clock tiles} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 4
  set report [sta::redirect_string_end]
  if {![regexp {\n\s*\S+\s+([-0-9.]+)\s+internal clock latency} $report -> internal]} {
    return {}
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set sum  0.0
  foreach tile $tiles {
    set sum [expr {$sum + [get_property [get_pins $tile/clk] arrival_max_rise] - $edge + $internal}]
  }
  return [expr {$sum / [llength $tiles]}]
}

# Chain c starts in tile c / 4, whose column shifts on scan_clk<(c / 4) % 4>,
# so scan_in[c] is captured on that phase inside the tile. Every chain ends
# in a top segment, so every scan_out is launched on scan_clk0. Linked as
# logic, as in the flat timing, the tiles' flops are the helper's own.
set top_outside [at_mean_arrival scan_clk0]
set tree_built  [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
foreach phase {0 1 2 3} {
  set clock  scan_clk$phase
  set tiles  [list u_tile$phase u_tile[expr {$phase + 4}]]
  set chains {}
  foreach tile [list $phase [expr {$phase + 4}]] {
    foreach chain {0 1 2 3} {
      lappend chains [expr {4 * $tile + $chain}]
    }
  }
  set scan_inputs  [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
  set scan_outputs [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
  if {$phase == 0} {
    set_input_delay {*}$top_outside -max 1000 $scan_inputs
    set_input_delay {*}$top_outside -min 0    $scan_inputs
  } elseif {$tree_built && ![get_property [get_cells [lindex $tiles 0]] is_hierarchical]
            && [set mean [tile_register_mean $clock $tiles]] ne ""} {
    set_input_delay -clock $clock -max [expr {$mean + 1000}] $scan_inputs
    set_input_delay -clock $clock -min $mean                 $scan_inputs
  } else {
    set inside [at_mean_arrival $clock]
    set_input_delay {*}$inside -max 1000 $scan_inputs
    set_input_delay {*}$inside -min 0    $scan_inputs
  }
  set_output_delay {*}$top_outside -max 1000 $scan_outputs
  set_output_delay {*}$top_outside -min 0    $scan_outputs
}

# Functional pins still reach the top's flops, which shift on scan_clk0.
set outside [at_mean_arrival scan_clk0]
set_input_delay  {*}$outside -max 4000 [get_ports {in_valid in_first in_last in_data[*] out_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {in_valid in_first in_last in_data[*] out_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {in_ready out_valid out_first out_last out_data[*] reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0    [get_ports {in_ready out_valid out_first out_last out_data[*] reg_ack reg_rdata[*]}]

# The pin resets enter their two-flop synchronizers in this mode too, whose
# outputs test_mode overrides. As in the functional mode they have no input
# delay, the bound of one core period keeps their wires short, and hold has
# no meaning for an asynchronous input (R40 timed them against scan_clk0:
# -62.8 ps of hold at SS at rst_reg_n's first synchronizer stage).
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
