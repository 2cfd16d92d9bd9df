# ============================================================================
# pnr_final.tcl : laypnr settings for the last-violation ECO
# ============================================================================

# Repair closes the ends that are within reach even where one end misses
# by far, instead of stopping at the worst.
set_opt_config -close_reachable 1

# The slow corner's clock spread for the port budgets
source [file join [file dirname [info script]] pnr_corners.tcl]

# The clock trunks keep their layers, and the routed tree can be balanced
source [file join [file dirname [info script]] pnr_clock.tcl]

# Hold repair that pads only the ends missing its margin
proc ::hold_repair_options {missed_only} {
  if {$missed_only} {
    return {-hold_missed_only}
  }
  return {}
}
