# ============================================================================
# pnr_corners.tcl : laypnr clock spread at the slow corner
# ============================================================================

# With both corners loaded, a pin's arrival figures take the latest of the
# slow corner and the earliest of the fast one. The spread that the port
# budgets need is read from the slow scene alone.
proc slow_spread {pin} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  if {"slow" ni $scenes || [llength $scenes] == 1} {
    return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  }
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "budgets: no slow clock arrival at [get_full_name $pin]"
  }
  return [expr {$late - $early}]
}
