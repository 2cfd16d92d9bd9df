# ============================================================================
# cts.tcl : clock trees, SRAM clocks and repair behind the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_route.tcl

read_db $build_dir/placed.odb
read_sdc $::env(SDC)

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

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, which
# arrives well before the registers around them. Each SRAM's clock gate
# leaves the net for the build and is hung on the register tree afterwards,
# with the SRAM behind it. An SRAM without a gate leaves the net itself.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni [list $bank_macro $queue_macro]} {
    continue
  }
  set pin  [$inst findITerm $sram_clock_pin]
  set gate [net_driver [$pin getNet]]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    set feed_pin [$gate findITerm CLK]
  } else {
    set feed_pin $pin
  }
  lappend sram_pins [list $pin $feed_pin [$feed_pin getNet]]
  $feed_pin disconnect
}
puts "Clock: [llength $sram_pins] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# Each SRAM's gate, or a buffer of its own where it has none, is fed from
# the net above the leaf buffer nearest the SRAM's clock pin and placed
# beside that pin. The SRAM then sits at the depth of the registers around
# it, and its pin load stays off the nets that clock them.
proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf buffer serves only if buffers and inverters alone lead from it up
# to the SRAM's own clock net. One behind a clock gate would gate the SRAM.
proc on_clock_net {buffer clock_net} {
  set net [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    set buffer [$driver getInst]
    if {[$driver isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
      dict set leaf_buffers [$buffer getName] $buffer
    }
  }
}

set index 0
set sram_gates {}
foreach entry $sram_pins {
  lassign $entry pin feed_pin net
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach buffer [dict values $leaf_buffers] {
    if {![on_clock_net $buffer $net]} {
      continue
    }
    lassign [pin_centre $buffer] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $gap < $best_distance} {
      set best $buffer
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "clock: no leaf buffer for [[$pin getInst] getName]"
  }

  if {$feed_pin eq $pin} {
    set feeder [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$index"]
    set output [odb::dbNet_create $block "sram_clock_$index"]
    $output setSigType CLOCK
    [$feeder findITerm A] connect [[$best findITerm A] getNet]
    [$feeder findITerm Y] connect $output
    $pin connect $output
  } else {
    set feeder [$feed_pin getInst]
    $feeder swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    $feed_pin connect [[$best findITerm A] getNet]
    lappend sram_gates [list $feed_pin $pin $best]
  }

  # Beside the pin, outside the macro and its halo; legalizing finds the row.
  set sram_box [[$pin getInst] getBBox]
  set side [expr {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$sram_box xMin] : [$sram_box xMax]}]
  $feeder setLocation [expr {$edge + $side * [dbu [expr {$macro_halo + 1.0}]]}] $pin_y
  $feeder setPlacementStatus PLACED
  incr index
}
puts "Clock: [llength $sram_pins] SRAM clock pins fed beside their pins"
detailed_placement

# A level may set the clock of its partitions once the tree stands.
if {[file exists $flow_dir/cts_$level.tcl]} {
  source $flow_dir/cts_$level.tcl
}

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAM gates level with their registers
# ----------------------------------------------------------------------------

# A gate delays the clock by more than the leaf buffer it stands in for, so
# each gate climbs the tree one buffer at a time while its SRAM is clocked
# after the registers of the leaf beside it. A gate that ends up early
# takes buffers ahead of its clock pin.
proc sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc leaf_arrival {buffer} {
  set total 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return NULL
  }
  return [[$driver findITerm A] getNet]
}

if {[llength $sram_gates]} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set offsets {}
  foreach entry $sram_gates {
    lassign $entry feed_pin pin leaf
    lappend offsets [expr {[get_property [sta_pin $pin] arrival_max_rise] - [leaf_arrival $leaf]}]
  }
  for {set round 0} {$round < $sram_gate_climb} {incr round} {
    set moved {}
    foreach entry $sram_gates offset $offsets {
      lassign $entry feed_pin pin leaf
      set net    [$feed_pin getNet]
      set parent [parent_net $net]
      if {$offset > 0 && $parent ne "NULL"} {
        $feed_pin disconnect
        $feed_pin connect $parent
        lappend moved [list $feed_pin $net]
      } else {
        lappend moved {}
      }
    }
    estimate_parasitics -placement
    set next {}
    set climbed 0
    foreach entry $sram_gates offset $offsets move $moved {
      lassign $entry feed_pin pin leaf
      set now [expr {[get_property [sta_pin $pin] arrival_max_rise] - [leaf_arrival $leaf]}]
      # An early gate can still be delayed below, a late one cannot.
      if {[llength $move] && abs($now) >= abs($offset) && ($now >= 0 || $offset <= $sram_gate_tolerance)} {
        lassign $move feed_pin net
        $feed_pin disconnect
        $feed_pin connect $net
        set now $offset
      } elseif {[llength $move]} {
        incr climbed
      }
      lappend next $now
    }
    set offsets $next
    if {!$climbed} {
      break
    }
  }

  set delays 0
  for {set round 0} {$round < $sram_gate_delays} {incr round} {
    set added {}
    foreach entry $sram_gates offset $offsets {
      lassign $entry feed_pin pin leaf
      if {$offset >= -$sram_gate_tolerance} {
        lappend added {}
        continue
      }
      set feed_net [$feed_pin getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_gate_delay_cell] "sram_gate_delay_$delays"]
      set output [odb::dbNet_create $block "sram_gate_delay_net_$delays"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed_net
      [$buffer findITerm Y] connect $output
      $feed_pin disconnect
      $feed_pin connect $output
      set location [[$feed_pin getInst] getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      lappend added [list $buffer $output $feed_net]
      incr delays
    }
    estimate_parasitics -placement
    set next {}
    foreach entry $sram_gates offset $offsets add $added {
      lassign $entry feed_pin pin leaf
      set now [expr {[get_property [sta_pin $pin] arrival_max_rise] - [leaf_arrival $leaf]}]
      if {[llength $add] && abs($now) >= abs($offset)} {
        lassign $add buffer output feed_net
        $feed_pin disconnect
        $feed_pin connect $feed_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set now $offset
      }
      lappend next $now
    }
    set offsets $next
  }

  estimate_parasitics -placement
  set worst 0.0
  foreach entry $sram_gates {
    lassign $entry feed_pin pin leaf
    set offset [expr {[get_property [sta_pin $pin] arrival_max_rise] - [leaf_arrival $leaf]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    puts [format "Clock: SRAM gate %s %.1f ps from its leaf registers" [[$feed_pin getInst] getName] $offset]
  }
  puts [format "Clock: %d SRAM gates, worst offset from their leaf registers %.1f ps" [llength $sram_gates] $worst]
}

# The scan-enable tree was kept whole through placement. Its slew and load
# are repaired from here on like any other net.
unset_dont_touch [get_cells -quiet scan_enable_buffer_*]
unset_dont_touch [get_nets -quiet {scan_en scan_enable_*}]

estimate_parasitics -placement
refresh_constraints
repair_clock_nets
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
refresh_constraints
report_clock_skew
report_clock_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build_dir/cts.odb
