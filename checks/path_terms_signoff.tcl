# ============================================================================
# path_terms_signoff.tcl : the top's partition-pin paths as sign-off times them
# ============================================================================

# One session a corner, as sign-off's: the corner's Liberty, the
# partitions' timing views, sign-off's copy of the top's routed database, its own
# parasitics and the functional constraints. It prints, for each path that
# TERMS_PATHS names, the full path with its clock, and for the corner the
# reference register of the port delays against the mean clock arrival,
# and each partition's mean register arrival in the top (its clock pin's
# arrival plus the mean inside that its layout wrote). The report is read
# by checks/path_terms.py.

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner  $::env(TERMS_CORNER)
set build   $::env(TERMS_BUILD)
set root    $::env(TERMS_ROOT)
set signoff $::env(TERMS_SIGNOFF)
array set library_corner {SS slow TT typical FF fast}
set scene $library_corner($corner)

foreach lib $corner_libs($scene) { read_liberty $lib }
foreach level {psa_engine psa_frontend} { read_liberty $build/$level/${level}_$scene.lib }
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $root/constraints/psa_locator.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference register and means
# ----------------------------------------------------------------------------

proc arrivals {pin} {
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

set mean [mean_clock_arrival clk]
foreach name [array names ::clock_arrival::chosen clk,*] {
  set pin $::clock_arrival::chosen($name)
  lassign [arrivals $pin] early late
  puts [format "TERMS reference %s %s early %.1f late %.1f mid %.1f mean %.1f off %.1f" $corner \
          [get_full_name $pin] $early $late [expr {($early + $late) / 2}] $mean [expr {($early + $late) / 2 - $mean}]]
}

foreach {instance level} {u_engine0 psa_engine u_engine1 psa_engine u_engine2 psa_engine u_engine3 psa_engine u_frontend psa_frontend} {
  set channel [open $build/$level/${level}_$scene.clock]
  set text [read $channel]
  close $channel
  regexp -line {^late\s+(-?[0-9.]+)} $text -> inner_late
  regexp -line {^early\s+(-?[0-9.]+)} $text -> inner_early
  lassign [arrivals [get_pins $instance/clk]] early late
  puts [format "TERMS partition %s %s clock_pin %.1f %.1f inside %.1f %.1f mean %.1f %.1f" $corner $instance \
          $early $late $inner_early $inner_late [expr {$early + $inner_early}] [expr {$late + $inner_late}]]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# TERMS_PATHS: label, then a port or '-', then a pin pattern on the
# partition, one triple after another.
set side [expr {$corner eq "FF" ? "min" : "max"}]
foreach {label port pattern} $::env(TERMS_PATHS) {
  set pins [get_pins -quiet -filter "direction == input" $pattern]
  if {![llength $pins]} {
    puts "TERMS missing $corner $label $pattern"
    continue
  }
  set from [expr {$port eq "-" ? {} : [list -from [get_ports $port]]}]
  puts "TERMS path $corner $label $side"
  report_checks -path_delay $side {*}$from -to $pins -format full_clock_expanded -digits 1 -fields {input_pin}
  puts "TERMS end"
}
