# ============================================================================
# dcmp_tile.func.sdc
# Functional mode constraints of the decoder tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan_en low, so every scan flop captures D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Every port is registered next to its pin, and 60% of the period lies
# outside the tile, counted from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget  500

# ring read port
set_input_delay  {*}$outside -max $budget [get_ports {ring_rdata[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {ring_rdata[*]}]
set_output_delay {*}$outside -max $budget [get_ports {ring_ren ring_raddr[*] ring_rptr[*]}]
set_output_delay {*}$outside -min 0       [get_ports {ring_ren ring_raddr[*] ring_rptr[*]}]

# chunk descriptors
set_input_delay  {*}$outside -max $budget [get_ports {chk_valid chk_base[*] chk_len[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {chk_valid chk_base[*] chk_len[*]}]
set_output_delay {*}$outside -max $budget [get_ports {chk_done sts_error[*]}]
set_output_delay {*}$outside -min 0       [get_ports {chk_done sts_error[*]}]

# value output
set_input_delay  {*}$outside -max $budget [get_ports val_credit]
set_input_delay  {*}$outside -min 0       [get_ports val_credit]
set_output_delay {*}$outside -max $budget [get_ports {val_valid val_data[*]}]
set_output_delay {*}$outside -min 0       [get_ports {val_valid val_data[*]}]

# reset
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# scan
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]
