# ============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/placed.odb

# The view leaves out the driving cell, which it would count into every arc.
set timing_view 1
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Each corner's view is written in a session of its own, since a view
# written with several corners loaded takes the slow clock-to-output.
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
