# ============================================================================
# psa_locator.shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode enables the chains, opens every clock gate and bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shift mode holds the resets inactive, so their recovery and removal
# checks at the synchronizers do not apply.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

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

set core_inputs [get_ports {rst_n scan_en test_mode scan_in[19:0]
                            event_valid event_data[*] event_last
                            basis_req_ready
                            fill*_valid fill*_data[*] fill*_last
                            result_ready}]
set core_outputs [get_ports {scan_out[19:0] event_ready basis_req_valid basis_req_data[*]
                             result_valid result_data[*]}]
set_input_delay  {*}$core -max 2000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ports on reg_clk
# ----------------------------------------------------------------------------

set register [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[20]}]
set_input_delay  {*}$register -max 2000 $register_inputs
set_input_delay  {*}$register -min 0    $register_inputs
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata[*] scan_out[20]}]
set_output_delay {*}$register -min 0    [get_ports {reg_ack reg_rdata[*] scan_out[20]}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The chains never mix the two clocks, but the register-port crossings are
# still there. They keep the functional bound on the wires, one core
# cycle past the port budget.
set_max_delay -ignore_clock_latency 2714 -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The read data and acknowledge keep one core cycle to the register column.
set_max_delay -ignore_clock_latency 714 -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
