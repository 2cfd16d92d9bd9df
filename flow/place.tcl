# ============================================================================
# place.tcl : placement, scan stitching and first timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(SDC)] && [file exists $::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  puts "Timing: no constraints for $level yet, placeholder clocks only"
  foreach clock [array names clock_period] {
    if {[llength [get_ports -quiet $clock]]} {
      create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
    }
  }
  set_clock_uncertainty $clock_uncertainty [all_clocks]
  set_timing_derate -late  $derate_late
  set_timing_derate -early $derate_early
}

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer($level)
set_max_fanout $max_fanout [current_design]

# Settings of the router's own that steer repair
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A first placement by wire length gives the flop locations for the chains.
global_placement -skip_io -density $place_density

# A level may hold registers in regions of its own.
set held {}
if {[file exists $flow_dir/place_$level.tcl]} {
  source $flow_dir/place_$level.tcl
  set held [hold_regions $regions]
}

source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The test-mode selects stay single cells, so that repair does not merge
# them into logic where the functional mode no longer cuts the raw reset.
set_dont_touch [get_cells -hierarchical *u_ao22]

# Sign-off asks for a buffer at every port that switches.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Legalizing moves the cells of the repaired paths, so the repair is run
# once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

write_db  $build_dir/placed.odb
write_def $build_dir/placed.def
