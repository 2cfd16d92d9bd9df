# ============================================================================
# path_terms_layout.tcl : the top's partition-pin paths as its layout times them
# ============================================================================

# The session of the top's last layout stages: the routed database with
# the slow and fast corners loaded, the layout's own extraction and the
# layout's constraints, refreshed after the extraction as the stages do.
# It prints the same paths as checks/path_terms_signoff.tcl, setup at the
# slow corner and hold at the fast one, for checks/path_terms.py.

source [file join $::env(TERMS_ROOT) flow setup.tcl]
source $flow_dir/settings_route.tcl

read_db $::env(TERMS_ODB)
set ::clock_tree_built 1
if {[info exists ::env(TERMS_HOOK)]} {
  source $::env(TERMS_HOOK)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
refresh_constraints

foreach {corner scene side} {SS slow max FF fast min} {
  foreach {label port pattern} $::env(TERMS_PATHS) {
    set pins [get_pins -quiet -filter "direction == input" $pattern]
    if {![llength $pins]} {
      puts "TERMS missing $corner $label $pattern"
      continue
    }
    set from [expr {$port eq "-" ? {} : [list -from [get_ports $port]]}]
    puts "TERMS path $corner $label $side"
    report_checks -path_delay $side -scenes $scene {*}$from -to $pins -format full_clock_expanded -digits 1 -fields {input_pin}
    puts "TERMS end"
  }
}
