# ============================================================================
# recover.tcl : threshold-voltage recovery on the repaired design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_route.tcl

set start [clock seconds]

read_db $build_dir/repaired.odb

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_extraction_rules_file $platform_dir/rcx_patterns.rules

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# The SDC is read after extraction, so that the register nearest the mean
# clock arrival, from which the port delays and the top's budgets count, is
# picked on the extracted tree as sign-off picks it. Picked before, it lay
# 3 to 5 ps off, and the swaps would spend that on the port paths.
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build_dir/recover.rpt w]

proc record {name value {unit ""}} {
  set line [string trimright [format "%-28s %12s %s" $name $value $unit]]
  puts $line
  puts $::report $line
}

proc threshold {master_name} {
  if {[regexp {_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# Pins over a slew, load or fanout limit, with the test ports freed as in
# the repair
proc limit_violators {} {
  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set_case_analysis 0 $test_ports
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Standard cells are counted as the SLVT share check counts them, without
# fillers, decaps and taps. The leakage of the standard cells leaves out
# the macros and partitions, which keep theirs.
proc record_state {tag} {
  set counts {SL 0 L 0 R 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr total
    set vt [threshold [[$inst getMaster] getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  record cells_$tag $total
  foreach {vt name} {SL slvt L lvt R rvt} {
    record ${name}_cells_$tag [dict get $counts $vt]
    record ${name}_share_$tag [format %.2f [expr {100.0 * [dict get $counts $vt] / $total}]] %
  }

  foreach scene {typical slow} {
    set power [sta::design_power [sta::find_scene $scene]]
    record leakage_${scene}_$tag     [format %.2f [expr {([lindex $power 2] - [lindex $power 18]) * 1e6}]] uW
    record leakage_${scene}_all_$tag [format %.2f [expr {[lindex $power 2] * 1e6}]] uW
  }

  record setup_slow_$tag       [format %.2f [worst_slack -max -scene slow]] ps
  record hold_fast_$tag        [format %.2f [worst_slack -min -scene fast]] ps
  record limit_violations_$tag [llength [limit_violators]]
}

# ----------------------------------------------------------------------------
# Design as repaired
# ----------------------------------------------------------------------------

record_state before

# A design that enters below a margin keeps its worst slack.
set setup_margin $vt_setup_margin($level)
set hold_margin  $vt_hold_margin($level)
set setup_floor  [expr {min($setup_margin, [worst_slack -max -scene slow])}]
set hold_floor   [expr {min($hold_margin,  [worst_slack -min -scene fast])}]
set violators    [limit_violators]
record setup_margin $setup_margin ps
record hold_margin  $hold_margin ps

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Cells on a path to or from a port, or a partition pin with a budget at
# the top, keep their masters, unless the level gives them a margin of
# their own (below). Timed flat, the partitions' input paths
# read up to 57 ps worse than alone, where the top drives them with slower
# slews than the SDC's driving cell. The top's paths to the pins, held
# 20 ps inside their budgets in its own timing, ended up to 23 ps past
# them in flat timing.
set from [all_inputs -no_clocks]
set to   [all_outputs]
if {[info exists ::budget_instances]} {
  foreach {instance partition} $::budget_instances {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend from $pin
      } else {
        lappend to $pin
      }
    }
  }
}
foreach cell [concat [get_fanout -from $from -only_cells] [get_fanin -to $to -only_cells]] {
  set on_port([get_full_name $cell]) 1
}

# A level whose layout times its ports and partition pins as sign-off and
# flat timing do may give those cells a wider setup margin of their own
# instead; they then become candidates like the others.
set port_margin [expr {[info exists vt_port_margin($level)] ? $vt_port_margin($level) : ""}]
if {$port_margin ne ""} {
  record port_margin $port_margin ps
}

# Combinational cells below RVT. Registers keep their masters, since a
# new clock pin load moves the register nearest the mean clock arrival,
# and the top's port paths moved by up to 14 ps in flat timing when it
# did. Clock network cells, ties, physical cells and dont_touch instances
# keep theirs too.
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]
      || [threshold $master_name] ni {SL L}
      || ([info exists on_port([$inst getName])] && $port_margin eq "")} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  if {[get_property $cell is_sequential]} {
    continue
  }
  set pins [get_pins -of_objects $cell]
  set clock 0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend candidates $cell
    set cell_pins($cell) $pins
    set cell_margin($cell) [expr {[info exists on_port([$inst getName])] ? $port_margin : $setup_margin}]
  }
}
record port_cells [array size on_port]
record candidates [llength $candidates]

# ----------------------------------------------------------------------------
# Batches
# ----------------------------------------------------------------------------

# Worst setup and hold slack of the paths through a cell
proc cell_slacks {cell} {
  set setup 1e9
  set hold  1e9
  foreach pin $::cell_pins($cell) {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold  [expr {min($hold,  [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# Pins whose paths a new master can move: the cell's own, the drivers of
# its inputs, whose load changes, and the outputs of its loads, since a
# pin takes the worst slew of all the arcs into it.
proc reach {cell} {
  set pins $::cell_pins($cell)
  foreach pin $::cell_pins($cell) {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set input [expr {[get_property $pin direction] eq "input"}]
    foreach other [get_pins -quiet -of_objects $net] {
      set direction [get_property $other direction]
      if {$input && $direction eq "output"} {
        lappend pins $other
      } elseif {!$input && $direction eq "input"} {
        foreach load_pin [get_pins -of_objects [get_cells -of_objects $other]] {
          if {[get_property $load_pin direction] eq "output"} {
            lappend pins $load_pin
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Cells of the batch with a pin that has lost slack to below a margin
proc failing {cells} {
  global reach_pins before cell_margin hold_margin
  set misses {}
  foreach cell $cells {
    foreach pin $reach_pins($cell) {
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
      lassign $before($pin) setup_before hold_before
      if {($setup < $cell_margin($cell) && $setup < $setup_before - 0.001)
          || ($hold < $hold_margin && $hold < $hold_before - 0.001)} {
        lappend misses $cell
        break
      }
    }
  }
  return $misses
}

proc undo {cells} {
  foreach cell $cells {
    replace_cell $cell $::original($cell)
  }
}

proc without {cells dropped} {
  foreach cell $dropped {
    set drop($cell) 1
  }
  set left {}
  foreach cell $cells {
    if {![info exists drop($cell)]} {
      lappend left $cell
    }
  }
  return $left
}

# Cells of the batch that keep the margins. The others go back half at a
# time, those that had the least slack first. A cell taken back loads its
# driver again, so the whole batch is checked once more at the end.
proc keep_margins {swapped} {
  set misses [failing $swapped]
  while {[llength $misses]} {
    for {set round 0} {[llength $misses]} {incr round} {
      set back [expr {$round < 6 ? [lrange $misses 0 [expr {([llength $misses] - 1) / 2}]] : $misses}]
      undo $back
      set swapped [without $swapped $back]
      set misses  [failing [without $misses $back]]
    }
    set misses [failing $swapped]
  }
  return $swapped
}

# Pins over a limit that they met on entry
proc new_violators {} {
  set new {}
  foreach pin [limit_violators] {
    if {$pin ni $::violators} {
      lappend new $pin
    }
  }
  return $new
}

# Cells of the batch on the nets of these pins
proc on_nets {cells pin_names} {
  foreach name $pin_names {
    set listed($name) 1
  }
  set found {}
  foreach cell $cells {
    foreach pin $::cell_pins($cell) {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach other [get_pins -quiet -of_objects $net] {
        if {[info exists listed([get_full_name $other])]} {
          lappend found $cell
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Each step swaps every pending cell whose paths lie the step or more above
# the margin, and times the batch. Cells taken back stay pending for the
# smaller steps.
set recover_steps {160 80 40 20 10 5 2 0}

proc swap_pass {from to} {
  global candidates recover_steps cell_margin hold_margin setup_floor hold_floor
  global original reach_pins before
  set db [ord::get_db]
  set pending {}
  foreach cell $candidates {
    set master_name [get_property $cell ref_name]
    if {[threshold $master_name] ne $from} {
      continue
    }
    set target [regsub "_$from\$" $master_name "_$to"]
    set master [$db findMaster $master_name]
    set twin   [$db findMaster $target]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]
        || ![llength [get_lib_cells -quiet */$target]]} {
      continue
    }
    lappend pending $cell
    set swap($cell) $target
  }

  set kept 0
  foreach step $recover_steps {
    set batch {}
    foreach cell $pending {
      lassign [cell_slacks $cell] setup hold
      if {$setup >= $cell_margin($cell) + $step && $hold >= $hold_margin} {
        lappend batch [list $cell $setup]
      }
    }
    if {![llength $batch]} {
      continue
    }
    set batch [lmap entry [lsort -real -index 1 $batch] {lindex $entry 0}]
    foreach cell $batch {
      if {![info exists reach_pins($cell)]} {
        set reach_pins($cell) [reach $cell]
      }
      foreach pin $reach_pins($cell) {
        set before($pin) [list [get_property $pin slack_max] [get_property $pin slack_min]]
      }
    }
    foreach cell $batch {
      set original($cell) [get_property $cell ref_name]
      replace_cell $cell $swap($cell)
    }

    # Paths below a margin
    set swapped [keep_margins $batch]

    # Slew, load and fanout limits
    set new [new_violators]
    if {[llength $new]} {
      set culprits [on_nets $swapped $new]
      undo $culprits
      set swapped [keep_margins [without $swapped $culprits]]
      set new [new_violators]
    }

    # Effects past a cell's neighbours are not traced, so the batch goes
    # back whole if the worst slack falls below its floor or a limit still
    # breaks.
    if {[worst_slack -max -scene slow] < $setup_floor || [worst_slack -min -scene fast] < $hold_floor
        || [llength $new]} {
      undo $swapped
      set swapped {}
    }

    puts [format "Pass %s to %s, step %3d ps: %6d tried, %6d kept, setup %.2f ps, hold %.2f ps" \
      $from $to $step [llength $batch] [llength $swapped] \
      [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
    set pending [without $pending $swapped]
    incr kept [llength $swapped]
  }
  return $kept
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

record swapped_slvt_to_lvt [swap_pass SL L]
record swapped_lvt_to_rvt  [swap_pass L R]

# Fillers take the threshold of the cell to their left, so they are placed
# again beside the new masters.
remove_fillers
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

record_state after

# The router's checker counts what is left on the written design.
detailed_route -check_only -output_drc $build_dir/recover_drc_check.rpt
set channel [open $build_dir/recover_drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
record router_violations $violations
record runtime [expr {[clock seconds] - $start}] s
close $report

puts [format "Final: setup %.1f ps, hold %.1f ps, router violations %d" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] $violations]
