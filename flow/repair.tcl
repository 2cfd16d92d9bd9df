# ============================================================================
# repair.tcl : slew and load repair in every mode
# ============================================================================

# Repair of slew and load in every mode. The functional mode holds the test
# nets constant, which hides them from repair, while sign-off holds them to
# the same limits.
proc repair_design_all_modes {margin} {
  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $margin
  set_case_analysis 0 $test_ports
}

proc limit_violations {} {
  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $test_ports
  return $count
}
