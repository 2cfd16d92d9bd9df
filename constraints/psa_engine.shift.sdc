# ============================================================================
# psa_engine.shift.sdc : engine partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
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

# Shift mode enables the chains, opens every clock gate and bypasses the
# reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Shift mode holds the resets inactive, so their recovery and removal
# checks at the synchronizers do not apply.
set_case_analysis 1 [get_ports rst_n]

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

set_input_delay  {*}$core -max 2065 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0    [all_inputs -no_clocks]
set_output_delay {*}$core -max 2065 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
