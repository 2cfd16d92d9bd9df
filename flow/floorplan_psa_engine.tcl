# ============================================================================
# floorplan_psa_engine.tcl : engine outline, basis banks and trace queue
# ============================================================================

set block [ord::get_db_block]
set bank_master  [[ord::get_db] findMaster $bank_macro]
set queue_master [[ord::get_db] findMaster $queue_macro]
set bank_width   [um [$bank_master getWidth]]
set bank_height  [um [$bank_master getHeight]]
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

set height [expr {$core_height($level)}]
set width  [expr {($macro_area + $repair_allowance * $cell_area) / ($utilization($level) * $height)}]

# Four pairs must fit along each edge, with a column of full rows east of them.
set pair_width [expr {2 * $bank_width + $pin_channel}]
set least_width [expr {4 * $pair_width + 2 * $macro_halo + 15.0}]
set width [snap [expr {max($width, $least_width)}] $block_grid]

puts [format "Engine outline %.3f x %.3f um: cells %.0f um2, macros %.0f um2" $width $height $cell_area $macro_area]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] \
  -site      $site

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Basis banks
# ----------------------------------------------------------------------------

# Bank 0 runs along the north edge and bank 1 along the south edge. Pair k
# holds macros k and k + 4, which take fill word k on alternate beats: macro
# k is MY and macro k + 4 R0 to its east, so that their pin edges face a
# shared channel. The backs of neighbouring pairs abut.
foreach bank {0 1} {
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_macro && [regexp $bank_pattern($bank) [$inst getName]]} {
      lappend members [$inst getName]
    }
  }
  set members [lsort -dictionary $members]
  if {[llength $members] != 8} {
    error "bank $bank: [llength $members] macros match $bank_pattern($bank), 8 expected"
  }

  set y [expr {$bank == 0 ? $height - $bank_height : 0.0}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$pair * $pair_width}]
    place_macro -macro_name [lindex $members $pair] -location [list $x $y] -orientation MY
    place_macro -macro_name [lindex $members [expr {$pair + 4}]] \
      -location [list [expr {$x + $bank_width + $pin_channel}] $y] -orientation R0
  }
}

# ----------------------------------------------------------------------------
# Trace queue
# ----------------------------------------------------------------------------

# Both macros face east, towards the lanes, at the west end of the band.
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_macro} {
    lappend queue [$inst getName]
  }
}
set queue [lsort -dictionary $queue]

set y [expr {$bank_height + ($height - 2 * $bank_height - $queue_height) / 2}]
foreach name $queue column {0 1} {
  set x [expr {$column * ($queue_width + $pin_channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Fill word k enters on the north edge above pair k and crosses bank 0 above
# the macros. Every other port is on the south edge, with clk at its middle.
for {set word 0} {$word < 4} {incr word} {
  set names {}
  for {set bit [expr {128 * $word}]} {$bit < 128 * ($word + 1)} {incr bit} {
    lappend names "fill_data\[$bit\]"
  }
  set west [expr {$word * $pair_width + 1.0}]
  set east [expr {($word + 1) * $pair_width - 1.0}]
  set_io_pin_constraint -pin_names $names -region top:$west-$east
}
set_io_pin_constraint -pin_names {fill_valid fill_last} -region top:*

set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk" && ![string match fill_* $name]} {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {[snap [expr {$width / 2}] $block_grid] + $m5_track_offset}] 0.048] -pin_size {0.024 0.096}
