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

# Late less early clock arrival at a pin. With both corners loaded, the
# layout's stage hooks give a version that reads the slow corner alone.
if {![llength [info procs ::slow_spread]]} {
  proc slow_spread {pin} {
    return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each budget counts from the register that the top's own port delays count
# from, at the mean clock arrival, with which the tree brings the
# partitions' registers level. An input must arrive by its budget after the
# register's late arrival, and an output leaves the budget before the next
# edge at its early arrival, less the uncertainty that the partition keeps.
# A reference pin gives the capture of an input the early arrival and the
# launch of an output the late one, so both take off the spread between
# the two at the slow corner, as the layout estimates it at each stage. A
# path from a spine register shares part of the tree with the reference,
# which is credited back to it. The fast corner, where every delay is
# shorter, meets the same figures with room to spare. The SDC is read at
# global scope, where the layout keeps names of its own, so the work is
# done in a procedure.
proc hold_partition_budgets {instances} {
  set reference [at_mean_arrival clk]
  set at [lsearch -exact $reference -reference_pin]
  set spread [expr {$at < 0 ? 0.0 : [slow_spread [lindex $reference [expr {$at + 1}]]]}]

  foreach {instance level} $instances {
    lassign [partition_budgets $level] period uncertainty delays
    set clock_pin [get_pins $instance/clk]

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

      set inside [expr {$period - $uncertainty - $budget - $spread}]
      if {$direction eq "input"} {
        set_output_delay {*}$reference -max $inside $pins
      } else {
        set_input_delay {*}$reference -max $inside $pins
      }
    }
  }
}

hold_partition_budgets $budget_instances
