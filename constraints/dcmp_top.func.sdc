# ============================================================================
# dcmp_top.func.sdc
# Functional mode constraints of the decompressor top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 833   [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds test_mode low: every clock mux passes clk_core or
# clk_reg, and the synchronized resets reach the logic.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds scan_en low, so every scan flop captures D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

# NoC input
set_input_delay  {*}$core_outside -max 400 [get_ports {in_valid in_first in_last in_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {in_valid in_first in_last in_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0   [get_ports in_ready]

# value output
set_input_delay  {*}$core_outside -max 450 [get_ports out_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports out_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {out_valid out_first out_last out_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {out_valid out_first out_last out_data[*]}]

# register port
set_input_delay  {*}$reg_outside -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {reg_ack reg_rdata[*]}]

# Scan pins are wired in functional mode too: the chains start in the tiles
# and end in top segments, all on clk_core in this mode. Sign-off wants an
# outside budget on every output in this mode, so scan_out keeps the NoC's.
set_input_delay  {*}$core_outside -max 400 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# The pin resets are asynchronous and enter two-flop synchronizers, so they
# have no input delay. The bound of one core period keeps their wires short,
# and hold has no meaning for an asynchronous input.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clk_reg and clk_core are asynchronous. Register requests and acknowledges
# cross through synchronizers, and the data beside them are held stable by
# the handshake. The bound of one core period keeps every bit of a crossing
# well inside the synchronizer's two cycles, and hold has no meaning between
# the two clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# scan_in reaches only the SI pins of the tiles' first scan flops, and this
# mode holds scan_en at 0, so every scan flop captures D and no state takes
# a scan_in bit. The own check scan-func-proof proves it on the tile and top
# netlists: with scan_en tied to 0 and constants propagated, no scan_in bit
# has a path to the data input of any flop, latch or macro, and at the top
# scan_in reaches only the tiles' scan_in pins, whose scan_en is then 0.
# Setup is not checked for that reason. Hold stays, as on every clocked port.
set_false_path -setup -from [get_ports {scan_in[*]}]
