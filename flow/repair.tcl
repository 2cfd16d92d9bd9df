# ============================================================================
# repair.tcl : slew and load repair in every mode
# ============================================================================

# Repair of slew and load in every mode. The functional mode holds the test
# nets constant, which hides them from repair, while sign-off holds them to
# the same limits.
proc repair_design_all_modes {margin} {
  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $margin
  set_case_analysis 0 $test_ports
}

proc limit_violations {} {
  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $test_ports
  return $count
}

# Ports whose net reaches anything but buffers and inverters, where sign-off
# asks for a buffer between the port and its logic.
# Repair can take out the buffer that placement put there. A port tied to a
# constant, and the test ports that each mode holds constant, do not switch.
proc bare_ports {} {
  set block [ord::get_db_block]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clocks
        || [$bterm getName] in {scan_en test_mode}} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[lsearch -regexp $masters {^TIE}] >= 0} {
      continue
    }
    # Repair can hang logic on a port net beside its buffer, which leaves
    # the port as bare as one without.
    if {[llength $masters] && [lsearch -regexp -not $masters {^(BUF|HB|INV|CKINV)}] >= 0} {
      lappend bare $bterm
    }
  }
  return $bare
}

# A buffer beside each bare port, between the port and everything else on
# its net.
proc buffer_bare_ports {master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index  0
  foreach bterm [bare_ports] {
    set net    [$bterm getNet]
    set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
    set inner  [odb::dbNet_create $block "port_buffer_net_$index"]
    if {[$bterm getIoType] eq "INPUT"} {
      # A test-mode select keeps its cell, not its input net.
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $inner
        $load setDoNotTouch $kept
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr index
  }
  return $index
}
