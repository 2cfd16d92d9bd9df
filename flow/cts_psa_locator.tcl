# ============================================================================
# cts_psa_locator.tcl : partition clocks brought level with the top's
# ============================================================================

# The tree builder brings every partition's clock pin to the same time, but
# the partitions' own trees differ, and the front end's is about 40 ps
# shorter than an engine's. Its registers then took the clock that much
# before the top's, which cost its output budgets the hold buffers of the
# top and its input budgets the port delays. The difference to the top's
# own registers is made up with buffers ahead of the pin.

set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_instances {
  u_engine0  psa_engine
  u_engine1  psa_engine
  u_engine2  psa_engine
  u_engine3  psa_engine
  u_frontend psa_frontend
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at the registers inside, from the layout of the
# partition, with the late arrival at its pin, which with both corners
# loaded is the slow one
proc partition_register_time {instance level} {
  set path [file join [file dirname $::build_dir] $level ${level}_slow.clock]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^late\s+([0-9.]+)$} $text -> inside]} {
    error "clock: no late clock arrival in $path"
  }
  return [expr {[get_property [get_pins $instance/clk] arrival_max_rise] + $inside}]
}

# Mean late arrival at the top's own registers
set sum 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_flop [$inst getMaster]] || [is_spare [$inst getName]]} continue
  set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  incr count
}
set latest [expr {$sum / $count}]
puts [format "Clock: top registers at %.1f ps" $latest]

# One buffer at a time, until the partition lies within half a buffer of
# the top's registers. A partition later than them is left as it is. The
# top's side of the budgets counts from its own registers, so what is left
# of the gap counts against a partition's inputs in flat timing.
foreach {instance level} $partition_instances {
  set added 0
  while {$added < 6} {
    set gap [expr {$latest - [partition_register_time $instance $level]}]
    if {$gap < 10.0} break
    set pin_box [[[ord::get_db_block] findInst $instance] findITerm clk]
    set box [$pin_box getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[um [$box yMin]] - 2.0}]
    insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $instance/clk] \
      -location [list $x $y] -buffer_name ${instance}_clock_delay -net_name ${instance}_clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "Clock: %-10s %d buffers ahead of its pin, registers %.1f ps before the top's" \
    $instance $added [expr {$latest - [partition_register_time $instance $level]}]]
}
detailed_placement
