# ============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb

# The view leaves out the driving cell, which it would count into every arc.
set timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# Each corner's view is written in a session of its own, since a view
# written with several corners loaded takes the slow clock-to-output.
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
# Mean clock arrival at the registers, early and late, from which the
# partition's port budgets count. The top's layout holds its side of each
# budget against it.
set late_sum  0.0
set early_sum 0.0
set registers 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  set late_sum  [expr {$late_sum + [get_property $pin arrival_max_rise]}]
  set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
  incr registers
}
if {!$registers} {
  error "abstract: no registers on clk in $level"
}
set channel [open $build_dir/${level}_$corner.clock w]
puts $channel "# $level at $corner: mean clock arrival at $registers registers from the clk pin, in ps"
puts $channel [format "late  %.1f" [expr {$late_sum / $registers}]]
puts $channel [format "early %.1f" [expr {$early_sum / $registers}]]
close $channel

if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef

# The obstructions reach a little past the outline, over the ends of the
# pins where the top's wires meet them, so they are clipped to the outline.
set channel [open $build_dir/$level.lef]
set text [read $channel]
close $channel
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height

set lines {}
set obstructions 0
foreach line [split $text \n] {
  if {[string trim $line] eq "OBS"} {
    set obstructions 1
  } elseif {[string trim $line] eq "END"} {
    set obstructions 0
  }
  if {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set x0 [expr {max($x0, 0.0)}]
    set y0 [expr {max($y0, 0.0)}]
    set x1 [expr {min($x1, $width)}]
    set y1 [expr {min($y1, $height)}]
    set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
  }
  lappend lines $line
}

set channel [open $build_dir/$level.lef w]
puts -nonewline $channel [join $lines \n]
close $channel
