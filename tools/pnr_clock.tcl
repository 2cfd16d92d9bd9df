# ============================================================================
# pnr_clock.tcl : laypnr commands for the clock trunks and the routed tree
# ============================================================================

# A net's own layer range, which global and detailed routing and the
# repairs keep to (flow/setup.tcl, hold_clock_trunk_layers).
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# The routed tree evened out on its extracted parasitics, within the skew
# limit; rounds are judged by the worst slack, and the changed branches are
# routed with the given detailed-routing options and extracted again
# (flow/droute.tcl).
proc balance_routed_clock_tree {max_skew route_args} {
  repair_clock_tree -max_skew $max_skew -route_args $route_args
}
