# ============================================================================
# psa_locator.layout.sdc : top level, functional mode, for the layout
# ============================================================================

# The sign-off constraints, and the top's side of every partition budget,
# which the layout holds on the partitions' pins.
source [file join [file dirname [info script]] psa_locator.func.sdc]

# ----------------------------------------------------------------------------
# Port delays as sign-off and flat timing count them
# ----------------------------------------------------------------------------

# Sign-off reads the constraints in one session a corner, and each corner
# counts the port delays from the top's register nearest that corner's mean
# clock arrival. Flat timing reads the same constraints with the
# partitions' registers in the mean, which lies a few ps away from the
# top's own. The layout has the slow and fast corners in one session and
# reads the constraints before the parasitics are known, so it took one
# register for both corners, chosen on timing without wires. After each
# extraction or estimate the port delays of the core clock are therefore
# set again:
#
# - from the top's register nearest the mean at the slow corner, where
#   setup is judged, as sign-off's slow session takes it;
# - with the late delays of inputs moved later, and of outputs made
#   larger, by the distance between the top's mean and the flat mean at the
#   slow corner, on whichever side flat timing reads them more strictly;
# - with the early delays of inputs moved earlier, and of outputs made
#   smaller, by that distance at the fast corner, where hold is judged;
# - with the late delays made larger by the correlation margin below.
#
# Nothing is made looser than the functional constraints. The flat mean
# weighs each partition's registers at their clock pin's arrival plus the
# mean inside that the partition's layout wrote, by the register count in
# the same file.
#
# The correlation margin stands for the difference between the layout's
# extraction and sign-off's on the clock paths: on run P8's routed top
# sign-off read the mean register 3.0% later and the front end's clock pin
# 3.8% later, and on a trial layout of this change the mean 0.4% earlier
# and single registers up to 13 ps either way (run record P9, section 3).
# Paths between ports or partition pins and the top's registers join clock
# paths of very different depth, so they keep the margin at setup; the
# partitions' timing views take it too (the budgets' constraints).
set ::layout_correlation_margin 8.0

proc scene_arrival {pin scene} {
  set scenes [lmap item [sta::scenes] { $item name }]
  if {$scene in $scenes && [llength $scenes] > 1} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "layout: no $scene clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
  }
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Early and late mean arrival inside a partition, and its register count
proc partition_clock_file {level scene} {
  set name [file join $::budget_root build $level ${level}_$scene.clock]
  set channel [open $name]
  set text [read $channel]
  close $channel
  if {![regexp {at ([0-9]+) registers} $text -> count]
      || ![regexp -line {^late\s+(-?[0-9.]+)} $text -> late]
      || ![regexp -line {^early\s+(-?[0-9.]+)} $text -> early]} {
    error "layout: no mean clock arrival or register count in $name"
  }
  return [list $early $late $count]
}

# {scene {top_mean flat_mean nearest}} at the slow and fast corners:
# midway arrivals, and the top's register nearest the top's mean.
proc clock_means {} {
  set found [::clock_arrival::sinks clk]
  set result {}
  foreach scene {slow fast} {
    set key [expr {[dict exists $found $scene] ? $scene : [lindex [dict keys $found] 0]}]
    set pins [dict get $found $key]
    set top_sum [tcl::mathop::+ {*}[dict values $pins]]
    set top_count [dict size $pins]
    set top_mean [expr {$top_sum / $top_count}]
    set flat_sum $top_sum
    set flat_count $top_count
    foreach {instance level} $::budget_instances {
      lassign [partition_clock_file $level $scene] inner_early inner_late count
      lassign [scene_arrival [get_pins $instance/clk] $key] pin_early pin_late
      set flat_sum [expr {$flat_sum + $count * ($pin_early + $pin_late + $inner_early + $inner_late) / 2}]
      incr flat_count $count
    }
    set ranked {}
    dict for {pin time} $pins {
      lappend ranked [list [expr {abs($time - $top_mean)}] [get_full_name $pin] $pin]
    }
    dict set result $scene [list $top_mean [expr {$flat_sum / $flat_count}] \
                                 [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
  }
  return $result
}

proc port_delay_calls {} {
  set reader [interp create]
  $reader eval {
    set calls {}
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc get_ports {patterns} { return [list ports $patterns] }
    proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin @$clock] }
    proc set_input_delay {args} { global calls; lappend calls [list set_input_delay $args] }
    proc set_output_delay {args} { global calls; lappend calls [list set_output_delay $args] }
  }
  set channel [open [file join $::budget_root constraints psa_locator.func.sdc]]
  $reader eval [read $channel]
  close $channel
  set calls [$reader eval {set calls}]
  interp delete $reader
  set kept {}
  foreach call $calls {
    lassign $call command arguments
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0 && [lindex $arguments [expr {$at + 1}]] eq "@clk"} {
      lappend kept $call
    }
  }
  if {![llength $kept]} {
    error "layout: no port delay of clk with a reference pin in the functional constraints"
  }
  return $kept
}

set ::port_reference ""
set ::port_reference_pin ""

proc layout_port_reference {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set means [clock_means]
  lassign [dict get $means slow] top_slow flat_slow pin
  lassign [dict get $means fast] top_fast flat_fast
  set margin $::layout_correlation_margin
  # Shifts are kept to whole ps, so that a small move of a mean leaves the
  # delays as they are.
  set shift(set_input_delay,-max)  [expr {round(max(0.0, $flat_slow - $top_slow) + $margin)}]
  set shift(set_output_delay,-max) [expr {round(max(0.0, $top_slow - $flat_slow) + $margin)}]
  set shift(set_input_delay,-min)  [expr {round(min(0.0, $flat_fast - $top_fast))}]
  set shift(set_output_delay,-min) [expr {round(min(0.0, $top_fast - $flat_fast))}]

  set key [list [get_full_name $pin] [lmap name [lsort [array names shift]] { set shift($name) }]]
  if {$key eq $::port_reference} {
    return
  }
  foreach call [port_delay_calls] {
    lassign $call command arguments
    set at [lsearch -exact $arguments -reference_pin]
    set arguments [lreplace $arguments [expr {$at + 1}] [expr {$at + 1}] $pin]
    foreach side {-max -min} {
      set at [lsearch -exact $arguments $side]
      if {$at >= 0} {
        set value [expr {[lindex $arguments [expr {$at + 1}]] + $shift($command,$side)}]
        set arguments [lreplace $arguments [expr {$at + 1}] [expr {$at + 1}] $value]
      }
    }
    lassign [lindex $arguments end] kind patterns
    $command {*}[lreplace $arguments end end [get_ports $patterns]]
  }
  set ::port_reference $key
  set ::port_reference_pin $pin
  puts [format "layout: port delays of clk count from %s; means top %.1f flat %.1f (slow), top %.1f flat %.1f (fast); late +%d / +%d, early %d / %d ps (inputs / outputs)" \
          [get_full_name $pin] $top_slow $flat_slow $top_fast $flat_fast \
          $shift(set_input_delay,-max) $shift(set_output_delay,-max) $shift(set_input_delay,-min) $shift(set_output_delay,-min)]
}

source [file join [file dirname [info script]] psa_locator.budgets.sdc]
