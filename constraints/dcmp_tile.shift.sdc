# ============================================================================
# dcmp_tile.shift.sdc
# Scan shift constraints of the decoder tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_en high, so every scan flop takes SI and every clock gate
# passes the clock.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# As in functional mode, 60% of the period lies outside the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set budget  6000

# scan chains
set_input_delay  {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]

# functional ports, which still reach the scan flops' D pins
set_input_delay  {*}$outside -max $budget [get_ports {rst_n ring_rdata[*] chk_valid chk_base[*] chk_len[*] val_credit scan_en}]
set_input_delay  {*}$outside -min 0       [get_ports {rst_n ring_rdata[*] chk_valid chk_base[*] chk_len[*] val_credit scan_en}]
set_output_delay {*}$outside -max $budget [get_ports {ring_ren ring_raddr[*] ring_rptr[*] chk_done sts_error[*] val_valid val_data[*]}]
set_output_delay {*}$outside -min 0       [get_ports {ring_ren ring_raddr[*] ring_rptr[*] chk_done sts_error[*] val_valid val_data[*]}]
