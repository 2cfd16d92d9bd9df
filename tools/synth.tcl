# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's cells come first, because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, so that sign-off
# can pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set read_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}

read_rtl {*}$read_options {*}$::env(SYNTH_FILES)
link_design $top

# An instantiated clock gate that is always enabled would be swept.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The test-mode selects are single kit cells, kept as they stand so that
# their function is not merged into a mux with a consensus term. The raw
# reset then ends at them and at the synchronizers' clear pins, and the
# synchronizers need no border of their own. Kept whole, a synchronizer was
# built without the case value of test_mode, and its bypass path left the
# clock out of reach for the whole level.
set test_selects [get_cells -quiet -hierarchical *u_ao22]
if {[llength $test_selects]} {
  set_dont_touch $test_selects
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The port budgets count from the mean clock arrival at the registers, as
# sign-off times them. A zero network latency makes gatesyn count them so,
# instead of moving inputs and outputs by its estimate of the clock tree.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/synth_stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results              > $out_dir/synth_results.txt
report_estimate             > $out_dir/synth_estimate.txt
report_cell_usage -flat     > $out_dir/synth_cell_usage.txt
report_checks -path_count 4 > $out_dir/synth_paths.txt
report_check_types          > $out_dir/synth_design_rules.txt
report_self_check           > $out_dir/synth_self_check.txt

# Cells by threshold voltage, for the SLVT share
set counts [dict create L 0 R 0 SL 0 macros 0 other 0]
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } elseif {[get_property $cell is_macro] || $cell_area eq ""} {
    dict incr counts macros
  } else {
    dict incr counts other
  }
}
set total 0
dict for {flavour count} $counts {
  incr total $count
}

set summary [open $out_dir/synth_cells.txt w]
puts $summary [format "%-10s %s" level $top]
puts $summary [format "%-10s %d" cells $total]
foreach flavour {L R SL macros other} {
  puts $summary [format "%-10s %d" $flavour [dict get $counts $flavour]]
}
puts $summary [format "%-10s %.1f" slvt_pct [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]]
puts $summary [format "%-10s %.1f" area_um2 $area]
puts $summary [format "%-10s %.1f" wns_ps [worst_slack -max]]
close $summary
