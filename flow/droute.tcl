# ============================================================================
# droute.tcl : fillers, detailed routing and the routed views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_route.tcl

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layers($level)

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
hold_clock_trunk_layers

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer($level) \
  -verbose 1

# ----------------------------------------------------------------------------
# Clock tree on the routed parasitics
# ----------------------------------------------------------------------------

# The tree was balanced on the placement estimate. Where a level asks for
# it, the routed tree is evened out on its extracted parasitics, within the
# tree's skew limit, its changed branches routed and extracted again; a
# round is kept only where the worst slack does not suffer. The balancing
# comes from the stage hook of the place-and-route tool
# (balance_routed_clock_tree).
if {[info exists clock_routed_balance($level)] && $clock_routed_balance($level)} {
  if {![llength [info procs ::balance_routed_clock_tree]]} {
    error "clock: the stage hook gives no balancing of a routed tree for $level"
  }
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  refresh_constraints
  puts "Clock: routed tree before balancing"
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  ::balance_routed_clock_tree $clock_max_skew \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer($level) -verbose 1]
  extract_parasitics -for_timing
  refresh_constraints
  puts "Clock: routed tree after balancing"
  report_clock_skew
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/routed.odb
write_def $build_dir/routed.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
refresh_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
