# ============================================================================
# floorplan_psa_locator.tcl : top strip, partitions and port sides
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set partition_height 0.0
foreach name $partition_order {
  set master [[$block findInst $name] getMaster]
  set partition_height [expr {max($partition_height, [um [$master getHeight]])}]
}

set spine  [snap $spine_height $row_height]
set strip  [snap $north_strip_height $row_height]
set height [expr {$spine + $partition_height + $strip}]
set width  [snap [expr {$die_aspect * $height}] $block_grid]

puts [format "Top outline %.3f x %.3f um, aspect %.4f" $width $height [expr {$width / $height}]]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] \
  -site      $site

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# West to east on the spine in R0. The engines reach the north strip, and
# the shorter front end leaves top rows above it. The request climbs the
# wider channel east of the front end; the east column takes what is left.
set x 0.0
foreach name $partition_order {
  set master [[$block findInst $name] getMaster]
  set partition_width [um [$master getWidth]]
  place_macro -macro_name $name -location [list $x $spine] -orientation R0 -exact

  set west($name) $x
  set east($name) [expr {$x + $partition_width}]
  set channel [expr {$name eq "u_frontend" ? $request_channel : $plain_channel}]
  set x [expr {[snap [expr {$x + $partition_width}] $block_grid] + floor($channel / $block_grid) * $block_grid}]
}

set column [expr {$width - $east([lindex $partition_order end])}]
puts [format "East column %.3f um wide" $column]
if {$column < 15.0} {
  error [format "top: the partitions leave an east column of %.3f um" $column]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Fill channels north above their engines, requests north above the request
# channel
foreach engine {0 1 2 3} {
  set_io_pin_constraint -pin_names [port_names fill${engine}_*] \
    -region top:[expr {$west(u_engine$engine) + 1.0}]-[expr {$east(u_engine$engine) - 1.0}]
}
set request_x $east(u_frontend)
set_io_pin_constraint -pin_names [port_names basis_req_*] \
  -region top:[expr {$request_x - 20.0}]-[expr {$request_x + 30.0}]

# Events south under the front end; clock, reset and test at the centre
set_io_pin_constraint -pin_names [port_names event_*] \
  -region bottom:[expr {$west(u_frontend) + 1.0}]-[expr {$east(u_frontend) - 1.0}]
set centre [snap [expr {($west(u_frontend) + $east(u_frontend)) / 2}] $block_grid]
set_io_pin_constraint -pin_names [port_names {rst_n scan_en test_mode scan_in* scan_out*}] \
  -region bottom:[expr {$centre - 30.0}]-[expr {$centre + 30.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$centre + $m5_track_offset}] 0.048] -pin_size {0.024 0.096}

# Results and the register port on the east edge
set_io_pin_constraint -pin_names [port_names {result_* reg_*}] -region right:*
