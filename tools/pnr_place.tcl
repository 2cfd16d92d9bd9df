# ============================================================================
# pnr_place.tcl : laypnr repair settings for placement
# ============================================================================

# Repair goes by the worst end alone unless told to close the other ends that
# are within reach; the lane squarers miss by far and would hold it up.
set_opt_config -close_reachable 1
