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
# arrives well before the registers around them. Their clock pins leave the
# net for the build and are hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] in [list $bank_macro $queue_macro]} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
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

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the leaf buffer nearest that pin. The SRAM then sits at the depth
# of the registers around it, and its pin load stays off the nets that
# clock them.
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
foreach entry $sram_pins {
  lassign $entry pin net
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

  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$index"]
  set output [odb::dbNet_create $block "sram_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $pin connect $output

  # Beside the pin, outside the macro and its halo; legalizing finds the row.
  set sram_box [[$pin getInst] getBBox]
  set side [expr {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$sram_box xMin] : [$sram_box xMax]}]
  $buffer setLocation [expr {$edge + $side * [dbu [expr {$macro_halo + 1.0}]]}] $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Clock: [llength $sram_pins] SRAM clock pins on buffers of their own"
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
