# ============================================================================
# views.tcl : hand-off views of one level at one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set views_dir    $::env(VIEWS_DIR)
set work_dir     $::env(VIEWS_WORK_DIR)
set spef_corners $::env(VIEWS_SPEF_CORNERS)
set extract      $::env(VIEWS_EXTRACT)
set timing       $::env(VIEWS_TIMING)
file mkdir $views_dir $work_dir

read_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Parasitics and power-aware netlist
# ----------------------------------------------------------------------------

# The platform's rules hold one RC model, so every corner's SPEF carries the
# same parasitics. Each is still written under its corner's name, so that a
# timer pairs it with that corner's Liberty.
if {$extract} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach spef_corner $spef_corners {
    write_spef $views_dir/${level}_$spef_corner.spef
  }

  source $flow_dir/settings_route.tcl
  write_verilog -include_pwr_gnd -remove_cells $physical_cells $views_dir/$level.pg.v
}

if {!$timing} {
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The view leaves out the driving cell, which it would count into every arc.
# An SDC that does not test timing_view has its set_driving_cell lines
# dropped from a copy.
set timing_view 1
set channel [open $::env(SDC)]
set lines [split [read $channel] \n]
close $channel

set kept {}
set continued 0
foreach line $lines {
  set dropped [expr {$continued || [regexp {^\s*set_driving_cell\M} $line]}]
  set continued [expr {$dropped && [regexp {\\\s*$} $line]}]
  if {!$dropped} {
    lappend kept $line
  }
}

set view_sdc $work_dir/${level}_timing_view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

read_spef $views_dir/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# One corner per session, as for the partitions' views
write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib

if {$corner ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef

# Obstructions that reach past the outline are clipped to it.
set channel [open $views_dir/$level.lef]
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

set channel [open $views_dir/$level.lef w]
puts -nonewline $channel [join $lines \n]
close $channel
