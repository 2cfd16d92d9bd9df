# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, power grid and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $level

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------

source $flow_dir/floorplan_$level.tcl

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

if {$level eq "psa_locator"} {
  source $flow_dir/pdn_top.tcl
} else {
  source $flow_dir/pdn_partition.tcl
}
pdngen

# Rails that reach the outline become pin shapes too; the partitions offer
# their supplies on the M6 straps alone.
if {$level ne "psa_locator"} {
  foreach supply {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $supply]
    set straps {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $pin {*}$strap
    }
    $pin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 \
  -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $flow_dir/scan_replace.tcl

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
