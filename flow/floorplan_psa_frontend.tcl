# ============================================================================
# floorplan_psa_frontend.tcl : front-end outline and event queue
# ============================================================================

set block [ord::get_db_block]
set queue_master [[ord::get_db] findMaster $bank_macro]
set queue_width  [um [$queue_master getWidth]]
set queue_height [um [$queue_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The two macro pairs set the width, and the utilization target the height.
# The front end has no port on its north edge, so it need not reach the top's
# north strip.
set pair_width [expr {2 * $queue_width + $pin_channel}]
set width      [snap [expr {2 * $pair_width + 2 * $macro_halo + 15.0}] $block_grid]
set height     [expr {($macro_area + $repair_allowance * $cell_area) / ($utilization($level) * $width)}]
set height     [expr {min(ceil($height / (2 * $row_height)) * 2 * $row_height, $core_height($level))}]

puts [format "Front-end outline %.3f x %.3f um: cells %.0f um2, macros %.0f um2" $width $height $cell_area $macro_area]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] \
  -site      $site

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Event queue
# ----------------------------------------------------------------------------

# Macros 0 to 3 run along the north edge and 4 to 7 along the south edge, as
# mirrored pairs (MY to the west, R0 to the east) around shared pin channels.
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_macro} {
    lappend queue [$inst getName]
  }
}
set queue [lsort -dictionary $queue]
if {[llength $queue] != 8} {
  error "event queue: [llength $queue] macros, 8 expected"
}

foreach {west east} $queue slot {0 1 2 3} {
  set x [expr {($slot % 2) * $pair_width}]
  set y [expr {$slot < 2 ? $height - $queue_height : 0.0}]
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $queue_width + $pin_channel}] $y] -orientation R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port is on the south edge, with clk at its middle under the top's
# clock trunk.
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk"} {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {[snap [expr {$width / 2}] $block_grid] + $m5_track_offset}] 0.048] -pin_size {0.024 0.096}
