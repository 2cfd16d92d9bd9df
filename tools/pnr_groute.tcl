# ============================================================================
# pnr_groute.tcl : laypnr settings for global routing
# ============================================================================

# Repair closes the ends that are within reach even where one end misses
# by far, instead of stopping at the worst.
set_opt_config -close_reachable 1
