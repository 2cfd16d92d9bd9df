# ============================================================================
# psa_engine.func.sdc : engine partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift and the test bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

# Timing views are written with timing_view set to 1, because a driving
# cell would be counted into every arc of the view.
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Search bus and credit
set_input_delay  {*}$core -max 210 [get_ports {search_valid search_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {search_valid search_data[*]}]
set_output_delay {*}$core -max 315 [get_ports search_credit]
set_output_delay {*}$core -min 0   [get_ports search_credit]

# Basis requests
set_output_delay {*}$core -max 305 [get_ports {basis_req_valid basis_req_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {basis_req_valid basis_req_data[*]}]

# Results
set_input_delay  {*}$core -max 225 [get_ports result_ready]
set_input_delay  {*}$core -min 0   [get_ports result_ready]
set_output_delay {*}$core -max 385 [get_ports result_valid]
set_output_delay {*}$core -min 0   [get_ports result_valid]
set_output_delay {*}$core -max 280 [get_ports {result_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {result_data[*]}]

# Configuration bus
set_input_delay  {*}$core -max 210 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$core -min 0   [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max 210 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core -min 0   [get_ports {cfg_rdata[*]}]

# Fill channel
set_input_delay  {*}$core -max 350 [get_ports {fill_valid fill_data[*] fill_last}]
set_input_delay  {*}$core -min 0   [get_ports {fill_valid fill_data[*] fill_last}]

# Scan and test
set_input_delay  {*}$core -max 305 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 270 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

# Reset
# The top drives rst_n from a register on clk, so the pin is timed as a
# clocked input, with recovery and removal at the synchronizer's clear pins.
set_input_delay  {*}$core -max 300 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]
