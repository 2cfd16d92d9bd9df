# ============================================================================
# final.tcl : last-violation repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_route.tcl
source $flow_dir/repair.tcl

read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) \
  -clock $clock_routing_layers($level)

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
hold_clock_trunk_layers

# ----------------------------------------------------------------------------
# Timing on the extracted routes
# ----------------------------------------------------------------------------

extract_parasitics -for_timing
refresh_constraints
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
set limits      [limit_violations]
set bare        [llength [bare_ports]]
puts [format "Routed: setup %.1f ps, hold %.1f ps, %d slew and load violations, %d ports without a buffer" \
  $setup_slack $hold_slack $limits $bare]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slews are kept this share (percent) under their limits, as a margin for
# sign-off's own extraction.
set eco_slew_margin 20
set port_buffer     BUFx4f_ASAP7_75t_R


# A level may take out delay that its routed fast corner does not need,
# and have hold repair pad only the ends that miss its margin.
set trims {}
set eco_hold_missed_only 0
if {[file exists $flow_dir/final_$level.tcl]} {
  source $flow_dir/final_$level.tcl
  set trims [fill_hold_delays $fill_hold_margin]
}
set eco_hold_options [::hold_repair_options $eco_hold_missed_only]

# Only a design that misses its timing, a slew or load limit or a port
# buffer, or has delay to take out, is touched. Fillers leave room for the
# new cells, the edited nets are routed again, and the fillers come back.
if {$setup_slack < $eco_setup_floor($level) || $hold_slack < 0 || $limits > 0 || $bare > 0
    || [dict size $trims]} {
  remove_fillers
  global_route -start_incremental
  if {[dict size $trims]} {
    remove_fill_hold_delays $trims
  }
  buffer_bare_ports $port_buffer
  repair_design_all_modes $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin($level)
  repair_timing -hold  -hold_margin  $eco_hold_margin {*}$eco_hold_options
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc $build_dir/final_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer($level) \
    -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

write_db $build_dir/repaired.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -for_timing
refresh_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The router's checker counts what is left on the written design.
detailed_route -check_only -output_drc $build_dir/final_drc_check.rpt
set channel [open $build_dir/final_drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Final: setup %.1f ps, hold %.1f ps, router violations %d" $setup_slack $hold_slack $violations]
