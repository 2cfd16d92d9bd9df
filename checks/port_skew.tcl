# ============================================================================
# port_skew.tcl : clock arrival at port registers across levels
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name {default "required"}} {
  set key PORT_SKEW_$name
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  if {$default eq "required"} {
    error "$key is not set"
  }
  return $default
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc port_of {pin_name} {
  return [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
}

proc group_of {instance} {
  foreach block $::blocks {
    if {[string first $block/ $instance] == 0} {
      return $block
    }
  }
  return $::own_group
}

if {[catch {

set corner     [setting CORNER]
set design     [setting DESIGN]
set netlists   [setting NETLISTS]
set spefs      [setting SPEFS]
set sdcs       [setting SDC]
set blocks     [setting BLOCKS ""]
set skipped    [setting SKIP ""]
set clock_name [setting CLOCK clk]
set window_pct [setting WINDOW_PCT]
set window_ps  [setting WINDOW_PS]
set table_file [setting TABLE]
set listed     [setting LISTED 20]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Both timers read this script, and name their message filter differently.
foreach command {suppress_msg suppress_message} {
  if {[info commands $command] ne ""} {
    if {$command eq "suppress_msg"} { suppress_msg 1212 } else { suppress_message STA 1212 }
    break
  }
}

# The SRAMs have a typical view only, which every corner reads.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

foreach sdc $sdcs {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

foreach {path spef} $spefs {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Registers of the clock
# ----------------------------------------------------------------------------

set clock [get_clocks $clock_name]
if {[llength $clock] != 1} {
  error "no clock $clock_name in the constraints"
}
set period [get_property $clock period]

set clock_pin_of [dict create]
foreach pin [all_registers -clock $clock -edge_triggered -rise_clock $clock -clock_pins] {
  dict set clock_pin_of [instance_of [get_full_name $pin]] $pin
}
set falling [all_registers -clock $clock -edge_triggered -fall_clock $clock -clock_pins]
if {[llength $falling] > 0} {
  error "[llength $falling] registers on the falling edge of $clock_name, which this check does not time"
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# A partition alone is judged at its own ports. At the top, each block's
# pins are its ports, and the top's registers on the far side of them are
# judged with the blocks' own. Constants of the mode stop the trace, so
# scan enables and test inputs drop out by themselves.
if {[llength $blocks] == 0} {
  set own_group $design
  set boundaries [list $design]
} else {
  set own_group top
  set boundaries $blocks
}

set side_of [dict create]
set others  [dict create]

proc note_pins {pins side keep} {
  foreach pin $pins {
    set name [get_full_name $pin]
    set instance [instance_of $name]
    set group [group_of $instance]
    if {![{*}$keep $group]} {
      continue
    }
    if {![dict exists $::clock_pin_of $instance]} {
      dict incr ::others $group
      continue
    }
    if {[dict exists $::side_of $instance] && [dict get $::side_of $instance] ne $side} {
      dict set ::side_of $instance both
    } else {
      dict set ::side_of $instance $side
    }
  }
}

proc inside {boundary group} { expr {$group eq $boundary} }
proc outside {boundary group} { expr {$group ne $boundary} }

foreach boundary $boundaries {
  if {$boundary eq $design} {
    set pins [get_ports *]
  } else {
    set pins [get_pins $boundary/*]
  }
  if {[llength $pins] == 0} {
    error "$boundary has no ports"
  }

  set inputs {}
  set outputs {}
  foreach pin $pins {
    if {[port_of [get_full_name $pin]] in $skipped} {
      continue
    }
    switch [get_property $pin direction] {
      input   { lappend inputs $pin }
      output  { lappend outputs $pin }
      default { error "[get_full_name $pin] is [get_property $pin direction], which this check does not trace" }
    }
  }

  if {[llength $inputs] > 0} {
    note_pins [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] capture [list inside $boundary]
    if {$boundary ne $design} {
      note_pins [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] launch [list outside $boundary]
    }
  }
  if {[llength $outputs] > 0} {
    note_pins [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] launch [list inside $boundary]
    if {$boundary ne $design} {
      note_pins [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] capture [list outside $boundary]
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Each register's arrival is the midpoint of its early and late arrival,
# so the derates of the mode cancel.
set arrival_of [dict create]
set total 0.0
dict for {instance side} $side_of {
  set pin [dict get $clock_pin_of $instance]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "$instance has no clock arrival ($value)"
    }
  }
  set arrival [expr {($early + $late) / 2.0}]
  dict set arrival_of $instance $arrival
  set total [expr {$total + $arrival}]
}
set count [dict size $arrival_of]
if {$count == 0} {
  error "no registers on port paths"
}
set mean [expr {$total / $count}]

# Each register must lie within the larger of the two bounds, because a
# register within either one meets the rule. At 714 ps that is the share
# of the period (35.7 ps), not the fixed 30 ps.
set window [expr {max($window_pct / 100.0 * $period, $window_ps)}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set groups [concat [lsearch -all -inline -not -exact $boundaries $design] [list $own_group]]
foreach group $groups {
  set stats($group) [list 0 0 0 1e9 -1e9 0.0 0.0]
}

set outliers {}
set table [open $table_file w]
puts $table "corner\tgroup\tregister\tside\tarrival_ps\toffset_ps"
foreach instance [lsort [dict keys $arrival_of]] {
  set arrival [dict get $arrival_of $instance]
  set side [dict get $side_of $instance]
  set offset [expr {$arrival - $mean}]
  set group [group_of $instance]
  lassign $stats($group) registers launch capture low high sum worst
  incr registers
  if {$side ne "capture"} { incr launch }
  if {$side ne "launch"} { incr capture }
  set stats($group) [list $registers $launch $capture [expr {min($low, $arrival)}] \
    [expr {max($high, $arrival)}] [expr {$sum + $arrival}] \
    [expr {abs($offset) > abs($worst) ? $offset : $worst}]]
  if {abs($offset) > $window} {
    lappend outliers [list $offset $group $instance $side $arrival]
  }
  puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $corner $group $instance $side $arrival $offset]
}
close $table

puts ""
puts [format "corner %s  clock %s  period %.1f ps  window +/-%.1f ps  mean %.1f ps over %d registers" \
  $corner $clock_name $period $window $mean $count]
puts ""
puts [format "%-12s %9s %7s %8s %8s %8s %8s %8s %10s  %s" \
  group registers launch capture min_ps mean_ps max_ps worst_ps other_ends verdict]
set failed 0
foreach group $groups {
  lassign $stats($group) registers launch capture low high sum worst
  set other [expr {[dict exists $others $group] ? [dict get $others $group] : 0}]
  if {$registers == 0} {
    puts [format "%-12s %9d %7s %8s %8s %8s %8s %8s %10d  FAIL (no port registers)" \
      $group 0 - - - - - - $other]
    set failed 1
    continue
  }
  set verdict [expr {abs($worst) <= $window ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%-12s %9d %7d %8d %8.1f %8.1f %8.1f %+8.1f %10d  %s" \
    $group $registers $launch $capture $low [expr {$sum / $registers}] $high $worst $other $verdict]
}

if {[llength $outliers] > 0} {
  puts ""
  puts "[llength $outliers] registers outside the window, worst first:"
  set shown 0
  foreach outlier [lsort -decreasing -real -index 0 [lmap item $outliers {lreplace $item 0 0 [expr {abs([lindex $item 0])}]}]] {
    lassign $outlier magnitude group instance side arrival
    puts [format "  %-10s %-7s %8.1f ps  %+7.1f  %s" $group $side $arrival [expr {$arrival - $mean}] $instance]
    if {[incr shown] >= $listed} { break }
  }
}

puts ""
puts [expr {$failed ? "PORT SKEW FAIL $corner" : "PORT SKEW PASS $corner"}]
exit $failed

} message]} {
  puts "Error: $message"
  puts "PORT SKEW FAIL [setting CORNER unknown]"
  exit 1
}
