# ============================================================================
# groute.tcl : global routing and repair on the routes
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_route.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layers($level)
set_max_fanout $max_fanout [current_design]

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
hold_clock_trunk_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer share} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $build_dir/congestion.rpt -congestion_iterations 100 -verbose

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
refresh_constraints
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
refresh_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build_dir/groute.odb
