# ============================================================================
# psa_locator.func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 714   [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift and the test bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Event stream, south
set_input_delay  {*}$core -max 285 [get_ports {event_valid event_data[*] event_last}]
set_input_delay  {*}$core -min 0   [get_ports {event_valid event_data[*] event_last}]
set_output_delay {*}$core -max 285 [get_ports event_ready]
set_output_delay {*}$core -min 0   [get_ports event_ready]

# Basis requests, north
set_input_delay  {*}$core -max 285 [get_ports basis_req_ready]
set_input_delay  {*}$core -min 0   [get_ports basis_req_ready]
set_output_delay {*}$core -max 285 [get_ports {basis_req_valid basis_req_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {basis_req_valid basis_req_data[*]}]

# Fill channels, north
set_input_delay  {*}$core -max 285 [get_ports {fill*_valid fill*_data[*] fill*_last}]
set_input_delay  {*}$core -min 0   [get_ports {fill*_valid fill*_data[*] fill*_last}]

# Results, east
set_input_delay  {*}$core -max 357 [get_ports result_ready]
set_input_delay  {*}$core -min 0   [get_ports result_ready]
set_output_delay {*}$core -max 357 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {result_valid result_data[*]}]

# Scan and test, south
set_input_delay  {*}$core -max 285 [get_ports {scan_en test_mode scan_in[19:0]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode scan_in[19:0]}]
set_output_delay {*}$core -max 285 [get_ports {scan_out[19:0]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[19:0]}]

# ----------------------------------------------------------------------------
# Ports on reg_clk
# ----------------------------------------------------------------------------

set register [at_mean_arrival reg_clk]

# Register port, east
set_input_delay  {*}$register -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$register -min 0    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0    [get_ports {reg_ack reg_rdata[*]}]

# The register column's scan chain, south
set_input_delay  {*}$register -max 285 [get_ports {scan_in[20]}]
set_input_delay  {*}$register -min 0   [get_ports {scan_in[20]}]
set_output_delay {*}$register -max 285 [get_ports {scan_out[20]}]
set_output_delay {*}$register -min 0   [get_ports {scan_out[20]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously at their synchronizers' clear pins, so
# each is bounded from its port and has no hold check. rst_n ends at the
# root synchronizer at the centre. Each partition's rst_n pin is driven by a
# register of the spine on clk and is timed by the partition's view.
set_max_delay -ignore_clock_latency 714  -from [get_ports rst_n]
# No hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]

# The register reset has one core cycle to the east column.
set_max_delay -ignore_clock_latency 714  -from [get_ports reg_rst_n]
# No hold check on the asynchronous register reset
set_false_path -hold -from [get_ports reg_rst_n]

# An asserted reset passes a synchronizer's cleared stages to the data pins
# of the stages after them, which is the synchronizer's own job and no
# timed path. The test bypass is held off in this mode.
set_false_path -from [get_ports {rst_n reg_rst_n}] -to [all_registers -data_pins]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The request and the qualified address and data leave the master together.
# Bounding both at the port budget plus one core cycle keeps the data within
# a cycle of the request, which takes two more cycles to pass its
# synchronizer and edge detector.
set_max_delay -ignore_clock_latency 4714 -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The core loads its read data before it raises the acknowledge, which
# spends two reg_clk cycles in its synchronizer. One core cycle is enough
# for the read data and the acknowledge to reach the register column.
set_max_delay -ignore_clock_latency 714 -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
