# ============================================================================
# flat_timing.tcl : one level timed flat at one mode and corner
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set top        $::env(FLAT_TOP)
set corner     $::env(FLAT_CORNER)
set inputs     $::env(FLAT_INPUTS)
set sdc        $::env(FLAT_SDC)
set result     $::env(FLAT_RESULT)
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {}}]

array set library_corner {SS slow TT typical FF fast}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set out [open $result.part w]

proc emit {args} { puts $::out [join $args \t] }

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

proc number {value} { expr {[finite $value] ? [format %.3f $value] : "-"} }

proc extreme {side values} {
  set kept [lmap value $values { if {![finite $value]} continue; set value }]
  if {![llength $kept]} { return "-" }
  tcl::mathfunc::$side {*}$kept
}

# A property at both edges of every pin given
proc edges {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin ${property}_rise] [get_property $pin ${property}_fall]
  }
  return $values
}

proc name_of {object} { expr {$object eq "" ? "-" : [get_full_name $object]} }

# Pins on a net that are cell pins of one direction, not hierarchical pins
proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} { lappend found $pin }
  }
  return $found
}

# Every end that a partition output reaches: cell inputs on the outer net,
# the inputs behind the pins of another partition, and output ports.
proc outer_loads {hier_pin} {
  set net [get_nets -of_objects $hier_pin]
  set loads [leaf_pins $net input]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads {*}[leaf_pins [get_nets [get_full_name $pin]] input]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend loads $port }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

if {[catch {

emit session $top $corner $sdc

# Libraries and netlists
foreach lib $corner_libs($library_corner($corner)) { read_liberty $lib }
set levels [lsort -unique [concat $top [dict values $partitions]]]
foreach level $levels { read_verilog $inputs/$level/final.v }

# OpenSTA alone keeps the module hierarchy by itself. A timer on an
# OpenROAD database needs the LEFs and -hier to keep it.
if {[info commands ord::get_db] eq ""} {
  link_design $top
} else {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
  link_design -hier $top
}

# Settings of the timer's own, where the make include names a hook
if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} {
  source $::env(FLAT_HOOK)
}

# Parasitics, each partition's under its instance
read_spef $inputs/$top/$corner.spef
dict for {instance level} $partitions {
  read_spef -path $instance $inputs/$level/$corner.spef
}

# The port budgets count from the mean clock arrival, which the SDC takes
# from the built tree only when clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# An output that drives nothing has no net in the SPEF, so only drivers of
# loaded nets count as missing.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set partial 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} break
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $pin_name
    }
  }
}
if {![regexp {Found \d+ unannotated drivers} $text]} { error "report_parasitic_annotation gave no count" }
emit annotation [llength $missing] $partial [join [lrange $missing 0 9] " "]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Uncertainties as the SDC left them
set written [file rootname $result].sdc
write_sdc $written
set handle [open $written]
set constraints [read $handle]
close $handle
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty -$side (\\S+) \[{\]?$name\[}\]?\n" $constraints -> uncertainty($name,$side)]} {
      set uncertainty($name,$side) -
    }
  }
  emit clock $name [get_property $clock period] $uncertainty($name,setup) $uncertainty($name,hold)
}

# Registers from which the port delays count, as the SDC chose them
set references {}
foreach line [split $constraints \n] {
  if {[regexp {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> clock braced plain]} {
    dict set references $clock [expr {$braced ne "" ? $braced : $plain}] 1
  }
}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] { emit reference $clock $pin }
}

# Late and early arrival at each instance's rising-edge registers, by
# their mean. Macros and clock gates are no sinks of the tree.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set sums {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} continue
    set owner -
    set pin_name [get_full_name $pin]
    foreach instance [dict keys $partitions] {
      if {[string match $instance/* $pin_name]} { set owner $instance; break }
    }
    if {![dict exists $sums $owner]} { dict set sums $owner {0 0.0 0.0} }
    lassign [dict get $sums $owner] count late_sum early_sum
    dict set sums $owner [list [incr count] [expr {$late_sum + $late}] [expr {$early_sum + $early}]]
  }
  foreach owner [lsort [dict keys $sums]] {
    lassign [dict get $sums $owner] count late_sum early_sum
    emit latency $name $owner [number [expr {$late_sum / $count}]] [number [expr {$early_sum / $count}]] $count
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach {side delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    emit worst $side - - -
  } else {
    emit worst $side [number [get_property $worst slack]] \
      [name_of [get_property $worst startpoint]] [name_of [get_property $worst endpoint]]
  }
  report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 2
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set count 0
  set at_ports 0
  foreach end $failing {
    if {[get_property $end slack] >= 0} continue
    incr count
    set names [list [name_of [get_property $end startpoint]] [name_of [get_property $end endpoint]]]
    if {0 in [lmap name $names { string match */* $name }]} { incr at_ports }
  }
  emit failing $side $count $at_ports
}

# Paths that start and end inside one instance; the top itself where it
# stands alone.
set owners [expr {[dict size $partitions] ? [dict keys $partitions] : [list -]}]
foreach owner $owners {
  set cells {}
  foreach cell [all_registers -cells] {
    if {$owner eq "-" || [string match $owner/* [get_full_name $cell]]} { lappend cells $cell }
  }
  foreach {side delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -from $cells -to $cells -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      emit internal $owner $side - - -
    } else {
      emit internal $owner $side [number [get_property $worst slack]] \
        [name_of [get_property $worst startpoint]] [name_of [get_property $worst endpoint]]
    }
  }
}

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# An input is measured at the cells it reaches inside, so the whole
# crossing wire counts outside. An output is measured at the cell that
# drives it, and its required time there is taken along the paths through
# the port alone, from the arrival at that cell and the slack at each end
# outside.
proc port_figures {owner port direction inner_net outer_ends} {
  if {$direction eq "input"} {
    set loads [leaf_pins $inner_net input]
    set arrival_late  [extreme max [edges $loads arrival_max]]
    set arrival_early [extreme min [edges $loads arrival_min]]
    set slack_late    [extreme min [edges $loads slack_max]]
    set slack_early   [extreme min [edges $loads slack_min]]
    emit port $owner $port in [number $arrival_late] [number $arrival_early] - - [number $slack_late] [number $slack_early] [llength $loads]
    return [list $slack_late $slack_early]
  }
  set drivers [leaf_pins $inner_net output]
  set required_late {}
  set required_early {}
  set slacks_late {}
  set slacks_early {}
  foreach driver $drivers {
    foreach end $outer_ends {
      foreach edge {rise fall} {
        set late  [get_property $driver arrival_max_$edge]
        set early [get_property $driver arrival_min_$edge]
        set slack_late  [get_property $end slack_max_$edge]
        set slack_early [get_property $end slack_min_$edge]
        if {[finite $late] && [finite $slack_late]} { lappend required_late [expr {$late + $slack_late}] }
        if {[finite $early] && [finite $slack_early]} { lappend required_early [expr {$early - $slack_early}] }
        lappend slacks_late $slack_late
        lappend slacks_early $slack_early
      }
    }
  }
  emit port $owner $port out - - [number [extreme min $required_late]] [number [extreme max $required_early]] \
    [number [extreme min $slacks_late]] [number [extreme min $slacks_early]] [llength $drivers]
  return [list [extreme min $slacks_late] [extreme min $slacks_early]]
}

# The figures above come from pin properties. The worst port of each side
# is timed again as a path, which must give the same slack.
proc keep_worst {owner pin slacks} {
  foreach side {setup hold} slack $slacks {
    if {![finite $slack]} continue
    if {![dict exists $::worst_ports $owner $side] || $slack < [lindex [dict get $::worst_ports $owner $side] 1]} {
      dict set ::worst_ports $owner $side [list $pin $slack]
    }
  }
}

proc cross_check {} {
  dict for {owner sides} $::worst_ports {
    dict for {side record} $sides {
      lassign $record pin slack
      set delay [expr {$side eq "setup" ? "max" : "min"}]
      set end [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      set path_slack [expr {$end eq "" ? "-" : [number [get_property $end slack]]}]
      emit crosscheck $owner [get_full_name $pin] $side [number $slack] $path_slack
    }
  }
}

set worst_ports {}

dict for {instance level} $partitions {
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set inner_net [get_nets -quiet [get_full_name $pin]]
    set clocked 0
    foreach load [expr {$inner_net eq "" ? {} : [leaf_pins $inner_net input]}] {
      if {[llength [get_property $load clocks]]} { set clocked 1 }
    }
    if {$clocked} continue
    if {$inner_net eq ""} {
      emit port $instance $port [expr {[get_property $pin direction] eq "input" ? "in" : "out"}] - - - - - - 0
      continue
    }
    set outer_ends [expr {[get_property $pin direction] eq "output" ? [outer_loads $pin] : {}}]
    keep_worst $instance $pin [port_figures $instance $port [get_property $pin direction] $inner_net $outer_ends]
  }
}

# A level alone is measured at its own ports, against its own SDC. The
# late delay of its own wire between each port and the cell inside is
# recorded too, so that flat figures can be taken back to the pin.
if {![dict size $partitions]} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq "" || $name in $sources} continue
    set direction [get_property $port direction]
    keep_worst - $port [port_figures - $name $direction $net [list $port]]
    set at_port [extreme max [edges [list $port] arrival_max]]
    if {$direction eq "input"} {
      set inside [extreme max [edges [leaf_pins $net input] arrival_max]]
      set wire [expr {[finite $at_port] && [finite $inside] ? $inside - $at_port : "-"}]
    } else {
      set inside [extreme max [edges [leaf_pins $net output] arrival_max]]
      set wire [expr {[finite $at_port] && [finite $inside] ? $at_port - $inside : "-"}]
    }
    emit wire $name [number $wire]
  }
}
cross_check

emit end

} message]} {
  puts "Error: $message"
  close $out
  exit 1
}

close $out
file rename -force $result.part $result
