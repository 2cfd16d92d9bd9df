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
