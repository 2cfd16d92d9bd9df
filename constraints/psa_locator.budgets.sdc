# ============================================================================
# psa_locator.budgets.sdc : the top's side of the partition port budgets
# ============================================================================

# A partition's budget is the part of the cycle that lies outside it,
# counted from the mean clock arrival at its registers (port budgets
# document, section 1). The top must deliver every input by the budget and
# take no more than the budget after every output. Both figures are read
# from the partition's own functional constraints, so the two sides of a
# pin never disagree, and set here on the pins of each instance.

set budget_root      [file normalize [file join [file dirname [info script]] ..]]
set budget_instances {
  u_engine0  psa_engine
  u_engine1  psa_engine
  u_engine2  psa_engine
  u_engine3  psa_engine
  u_frontend psa_frontend
}

# ----------------------------------------------------------------------------
# Partition constraints
# ----------------------------------------------------------------------------

# The partition's SDC runs in an interpreter of its own, in which the port
# delays are recorded and every other command does nothing.
proc partition_budgets {level} {
  set reader [interp create]
  $reader eval {
    set delays {}
    set period {}
    set uncertainty {}
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc get_ports {patterns} { return $patterns }
    proc create_clock {args} {
      global period
      if {[lindex $args [expr {[lsearch -exact $args -name] + 1}]] eq "clk"} {
        set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
      }
    }
    proc set_clock_uncertainty {args} {
      global uncertainty
      if {[lsearch -exact $args -setup] >= 0} {
        set uncertainty [lindex $args [expr {[lsearch -exact $args -setup] + 1}]]
      }
    }
    proc record {direction arguments} {
      global delays
      set at [lsearch -exact $arguments -max]
      if {$at >= 0} {
        lappend delays [list $direction [lindex $arguments [expr {$at + 1}]] [lindex $arguments end]]
      }
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
  }
  set channel [open [file join $::budget_root constraints $level.func.sdc]]
  $reader eval [read $channel]
  close $channel
  set result [list [$reader eval {set period}] [$reader eval {set uncertainty}] [$reader eval {set delays}]]
  interp delete $reader
  if {[lindex $result 0] eq "" || [lindex $result 1] eq "" || ![llength [lindex $result 2]]} {
    error "budgets: no clock, uncertainty or port delays in the constraints of $level"
  }
  return $result
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Early and late clock arrival at a pin at the slow corner, where the
# budgets are judged. With both corners loaded, the slow scene is read
# alone.
proc budget_slow_arrival {pin} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  if {"slow" in $scenes && [llength $scenes] > 1} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "budgets: no slow clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
  }
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Mean clock arrival at a partition's registers, counted from its clk pin,
# early and late at the slow corner, as its layout wrote it beside its
# timing views.
proc partition_latency {level} {
  set name [file join $::budget_root build $level ${level}_slow.clock]
  set channel [open $name]
  set text [read $channel]
  close $channel
  if {![regexp -line {^late\s+(-?[0-9.]+)} $text -> late] || ![regexp -line {^early\s+(-?[0-9.]+)} $text -> early]} {
    error "budgets: no mean clock arrival in $name"
  }
  return [list $early $late]
}

# Setup margin that the layout keeps over the timing views' checks, for
# the difference between its extraction and sign-off's; 0 unless the
# layout's constraints set it.
if {![info exists ::layout_correlation_margin]} {
  set ::layout_correlation_margin 0.0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each budget counts from the mean clock arrival at the partition's own
# registers, as the budget conformance check measures it in flat timing:
# the clock's arrival at the instance's clk pin, plus the mean arrival
# inside that the partition's layout wrote beside its views, at the slow
# corner. An input must arrive by its budget after the late mean. Its
# delay counts from the clock's own edge, with no reference pin, so that no
# clock path is shared with the launching register and no reconvergence
# credit is taken; the fast corner, where every arrival is earlier, meets
# the same required time with room to spare.
#
# An output leaves the budget before the next edge at the early mean, less
# the uncertainty that the partition keeps. A delay from the clock's edge
# would not follow the corners there, since the capturing register's clock
# arrives much earlier at the fast corner, so an output counts from the
# register that the top's port delays count from, and is moved later by
# the amount that the partition's early mean lies after that register's
# early arrival at the slow corner (never earlier). Before the tree the
# clocks are ideal and every register arrives at the edge.
#
# An output delay on a pin replaces the timing view's own setup check
# there, which sign-off judges. So the budgets' delays on input pins are
# taken off first, the view's required time at each input is read at the
# slow corner, and the delay that is set back is the tighter of the two.
# Nothing of the view is lost on output pins, whose arrivals stay the later
# of the view's and the budget's. The SDC is read at global scope, where
# the layout keeps names of its own, so the work is done in procedures.
set ::budget_held {}

proc hold_partition_budgets {instances} {
  set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {[llength [info procs ::layout_port_reference]]} {
    ::layout_port_reference
  }
  lassign [partition_budgets psa_locator] top_period top_uncertainty

  if {[llength $::budget_held]} {
    unset_output_delay -max -clock clk $::budget_held
  }
  set ::budget_held {}

  # Outputs count from the register that the top's port delays count
  # from, so that they follow the clock at every corner.
  set reference [at_mean_arrival clk]
  if {[info exists ::port_reference_pin] && $::port_reference_pin ne ""} {
    set reference [list -clock clk -reference_pin $::port_reference_pin]
  }
  set at [lsearch -exact $reference -reference_pin]
  set spread 0.0
  set reference_early 0.0
  set reference_late 0.0
  if {$at >= 0} {
    lassign [budget_slow_arrival [lindex $reference [expr {$at + 1}]]] reference_early reference_late
    set spread [expr {$reference_late - $reference_early}]
  }

  set inputs {}
  set input_pins {}
  foreach {instance level} $instances {
    lassign [partition_budgets $level] period uncertainty delays
    set clock_pin [get_pins $instance/clk]
    if {$tree} {
      lassign [budget_slow_arrival $clock_pin] pin_early pin_late
      lassign [partition_latency $level] inner_early inner_late
      set early [expr {$pin_early + $inner_early}]
      set late  [expr {$pin_late + $inner_late}]
    } else {
      set early 0.0
      set late  0.0
    }
    set ::budget_mean($instance) [list $early $late]

    foreach entry $delays {
      lassign $entry direction budget patterns
      set pins {}
      set matched 0
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          incr matched
          if {[llength [get_timing_edges -from $clock_pin -to $pin]]} {
            lappend pins $pin
          }
        }
      }
      if {!$matched} {
        error "budgets: $patterns match no pin of $instance"
      }

      # A pin without an arc to the partition's clock is tied or unread
      # inside, so it has no budget to hold.
      if {![llength $pins]} continue

      if {$direction eq "input"} {
        set delay [expr {$period - $uncertainty - $late - $budget}]
        foreach pin $pins {
          dict set inputs [get_full_name $pin] $delay
          dict set input_pins [get_full_name $pin] $pin
        }
      } else {
        set shift [expr {max(0.0, $early - $reference_early)}]
        set_input_delay {*}$reference -max [expr {$period - $uncertainty - $budget - $spread + $shift}] $pins
      }
    }
  }

  # The views' setup checks at the input pins, at the slow corner. Before
  # the tree the view counts the partition's inner clock latency with no
  # tree ahead of it, so only the budget holds.
  set view {}
  if {$tree && [dict size $inputs]} {
    set options {}
    if {"slow" in [lmap scene [sta::scenes] { $scene name }]} {
      set options [list -scenes slow]
    }
    set ends [find_timing_paths -to [dict values $input_pins] -path_delay max {*}$options \
                -group_path_count [expr {2 * [dict size $inputs]}] -endpoint_path_count 1]
    foreach end $ends {
      dict set view [get_full_name [get_property $end endpoint]] \
        [expr {$top_period - $top_uncertainty - [get_property $end required] + $::layout_correlation_margin}]
    }
  }

  set by_view 0
  dict for {name delay} $inputs {
    if {[dict exists $view $name] && [dict get $view $name] > $delay} {
      set delay [dict get $view $name]
      incr by_view
    }
    set pin [dict get $input_pins $name]
    set_output_delay -clock clk -max $delay $pin
    lappend ::budget_held $pin
  }
  puts [format "budgets: %d input pins held, %d of them by the timing view's check" \
          [dict size $inputs] $by_view]
}

hold_partition_budgets $budget_instances
