# ============================================================================
# check_floorplan.tcl : hold a placed level to its floorplan and scan targets
# ============================================================================

if {[catch {
  source [file join [file dirname [info script]] setup.tcl]
  read_def $::env(CHECK_DEF)
  if {[info exists ::env(CHECK_MUTATION)]} {
    source $::env(CHECK_MUTATION)
  }
} message]} {
  puts "FAIL: the check could not read its inputs: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization(psa_engine)   0.62
set target_utilization(psa_frontend) 0.64
set utilization_margin               0.02
set target_layer(psa_engine)         M6
set target_layer(psa_frontend)       M6
set target_layer(psa_locator)        M7
set target_chains(psa_engine)        {clk 4}
set target_chains(psa_frontend)      {clk 2}
set target_chains(psa_locator)       {clk 2 reg_clk 1}
set least_halo                       1.0
set least_pin_channel                8.0
set most_pin_channel                 20.0
set aspect_range                     {3.96 4.04}
set most_plain_channel               12.0
set clock_pin_tolerance              1.0

set failures 0
set checks   0

proc check {condition text} {
  global failures checks
  incr checks
  if {!$condition} {
    incr failures
    puts "FAIL: $text"
  }
}

set block   [ord::get_db_block]
set die     [$block getDieArea]
set die_x0  [um [$die xMin]]
set die_y0  [um [$die yMin]]
set die_x1  [um [$die xMax]]
set die_y1  [um [$die yMax]]
set core    [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $placed_utilization}] $cell_area $macro_area $core_area]

if {[info exists target_utilization($level)]} {
  check [expr {$utilization($level) <= $target_utilization($level)}] \
    "the flow plans $level at $utilization($level), above the target $target_utilization($level)"
  check [expr {$placed_utilization <= $target_utilization($level) + $utilization_margin}] \
    [format "placed utilization %.3f exceeds %.2f plus %.2f" $placed_utilization $target_utilization($level) $utilization_margin]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

check [expr {$macro_halo >= $least_halo}] "the macro halo of $macro_halo um is under $least_halo um"

foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  check [expr {[$inst isFixed] && $x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1}] \
    "macro [$inst getName] is not fixed inside the die"
  foreach other $macros {
    if {$other ne $inst} {
      lassign [box_um [$other getBBox]] a0 b0 a1 b1
      check [expr {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0}] \
        "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# No standard cell within the halo of a macro
set keepout_hits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] a0 b0 a1 b1
    set margin [expr {$macro_halo - 0.001}]
    if {$x0 < $a1 + $margin && $x1 > $a0 - $margin && $y0 < $b1 + $margin && $y1 > $b0 - $margin} {
      incr keepout_hits
      if {$keepout_hits <= 5} {
        puts "  [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
check [expr {$keepout_hits == 0}] "$keepout_hits cells lie within a macro halo"

# ----------------------------------------------------------------------------
# Macro orientations
# ----------------------------------------------------------------------------

# Every bank or event-queue macro is one of a pair: an MY macro whose pin edge
# faces an R0 macro across a channel at the same height.
set paired {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $bank_macro} {
    continue
  }
  check [expr {[$inst getOrient] in {MY R0}}] "[$inst getName] is [$inst getOrient], not MY or R0"
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach other $macros {
    lassign [box_um [$other getBBox]] a0 b0 a1 b1
    set gap [expr {$a0 - $x1}]
    if {[[$other getMaster] getName] eq $bank_macro && [$other getOrient] eq "R0" && abs($b0 - $y0) < 0.01 \
        && $gap >= $least_pin_channel && $gap <= $most_pin_channel} {
      lappend paired [$inst getName] [$other getName]
    }
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $bank_macro} {
    check [expr {[llength [lsearch -all -exact $paired [$inst getName]]] == 1}] \
      "[$inst getName] is not in exactly one mirrored pair"
  }
  if {[[$inst getMaster] getName] eq $queue_macro} {
    check [expr {[$inst getOrient] eq "MY"}] "trace-queue macro [$inst getName] does not face east"
  }
}

# ----------------------------------------------------------------------------
# Top strip
# ----------------------------------------------------------------------------

if {$level eq "psa_locator"} {
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  puts [format "Die %.3f x %.3f um, aspect %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
  check [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "die aspect %.4f is outside %s" $aspect $aspect_range]

  set previous_east $die_x0
  set previous_name ""
  foreach name $partition_order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      check 0 "partition $name is missing"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set partition_west($name) $x0
    set partition_east($name) $x1
    check [expr {[$inst getOrient] eq "R0"}] "$name is [$inst getOrient], not R0"
    # The engines' fill pins face the north strip. The front end has no
    # north port and sits on the spine with its south pins.
    if {$name eq "u_frontend"} {
      check [expr {abs($y0 - $die_y0 - $spine_height) <= 0.5}] "$name does not sit on the spine"
    } else {
      check [expr {$die_y1 - $y1 <= $north_strip_height + 0.5}] "$name does not abut the north strip"
    }
    check [expr {$y0 - $die_y0 >= $spine_height - 0.01}] "$name leaves less than the spine under it"
    if {$previous_name ne ""} {
      set channel [expr {$x0 - $previous_east}]
      check [expr {$channel >= 0 && $channel <= $most_plain_channel + 0.01}] \
        [format "channel of %.3f um between %s and %s" $channel $previous_name $name]
    }
    set previous_east $x1
    set previous_name $name
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [$bterm getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  if {abs($y1 - $die_y1) < 0.01} { return [list north [expr {($x0 + $x1) / 2}]] }
  if {abs($y0 - $die_y0) < 0.01} { return [list south [expr {($x0 + $x1) / 2}]] }
  if {abs($x1 - $die_x1) < 0.01} { return [list east  [expr {($y0 + $y1) / 2}]] }
  if {abs($x0 - $die_x0) < 0.01} { return [list west  [expr {($y0 + $y1) / 2}]] }
  return [list none 0]
}

# Side and span of each port, by the first pattern that matches
proc expected_side {name} {
  global level die_x0 die_x1 partition_west partition_east
  set everywhere [list $die_x0 $die_x1]
  switch $level {
    psa_engine {
      if {[string match fill_* $name]} { return [list north $everywhere] }
      return [list south $everywhere]
    }
    psa_frontend {
      return [list south $everywhere]
    }
    psa_locator {
      if {[regexp {^fill([0-3])_} $name -> engine]} {
        return [list north [list $partition_west(u_engine$engine) $partition_east(u_engine$engine)]]
      }
      if {[string match basis_req_* $name]} {
        return [list north [list [expr {$partition_east(u_frontend) - 30.0}] [expr {$partition_west(u_engine2) + 30.0}]]]
      }
      if {[string match event_* $name]} {
        return [list south [list $partition_west(u_frontend) $partition_east(u_frontend)]]
      }
      if {[regexp {^(result_|reg_)} $name]} { return [list east {-1e9 1e9}] }
      return [list south [list $partition_west(u_frontend) $partition_east(u_frontend)]]
    }
  }
}

set misplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_side $bterm] side position
  lassign [expected_side $name] wanted span
  if {$side ne $wanted || $position < [lindex $span 0] || $position > [lindex $span 1]} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "  port $name is on the $side edge at $position, expected $wanted within $span"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      check [expr {$layer <= [[[$block getTech] findLayer $target_layer($level)] getRoutingLevel]}] \
        "port $name is on [[$box getTechLayer] getName], above $target_layer($level)"
    }
  }
}
check [expr {$misplaced == 0}] "$misplaced ports are not on their edge"

if {$level ne "psa_locator"} {
  lassign [pin_side [$block findBTerm clk]] side position
  check [expr {$side eq "south" && abs($position - ($die_x0 + $die_x1) / 2) <= $clock_pin_tolerance}] \
    "clk is not at the middle of the south edge"
}

# ----------------------------------------------------------------------------
# Routing layers and supply pins
# ----------------------------------------------------------------------------

check [expr {$max_routing_layer($level) eq $target_layer($level)}] \
  "the flow routes $level up to $max_routing_layer($level), not $target_layer($level)"

if {$level ne "psa_locator"} {
  foreach supply {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    check [expr {[lsort -unique $layers] eq "M6"}] "$supply pins are on {[lsort -unique $layers]}, not M6"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Loads of a net through buffers and inverters, which repair may add
proc scan_loads {net {depth 0}} {
  set loads {}
  if {$net eq "NULL" || $depth > 16} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $loads
}

set on_chain [dict create]
set chain_clocks {}
foreach chain $scan_chains($level) {
  lassign $chain in_bit out_bit clock
  set in_port [$block findBTerm "scan_in\[$in_bit\]"]
  if {$in_port eq "NULL"} {
    check 0 "port scan_in\[$in_bit\] is missing"
    continue
  }
  set net     [$in_port getNet]
  set length  0
  set domains {}
  set ended   0
  while {!$ended && $length <= 100000} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[lsearch -exact $loads [list port "scan_out\[$out_bit\]"]] >= 0} {
      set ended 1
      break
    }
    if {[llength $flops] != 1} {
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $on_chain [$inst getName]]} {
      break
    }
    dict set on_chain [$inst getName] $in_bit
    lappend domains [clock_domain $inst]
    check [expr {![is_plain_stage [$inst getName]]}] "plain stage [$inst getName] is on chain $in_bit"
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  puts "Chain scan_in\[$in_bit\] to scan_out\[$out_bit\]: $length flops, domains $domains"
  check $ended "chain scan_in\[$in_bit\] does not reach scan_out\[$out_bit\]"
  check [expr {$length > 0 && $domains eq [list "$clock/rise"]}] "chain $in_bit holds domains {$domains}, not $clock/rise"
  lappend chain_clocks $clock
}

foreach {clock count} $target_chains($level) {
  check [expr {[llength [lsearch -all -exact $chain_clocks $clock]] == $count}] \
    "$level has [llength [lsearch -all -exact $chain_clocks $clock]] chains on $clock, $count expected"
}

# Every flop is on a chain except the plain stages and the spares, and
# every scan enable comes from scan_en.
set off_chain 0
set enable_faults 0
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]
  if {[is_spare $name]} {
    continue
  }
  if {[is_plain_stage $name]} {
    check [expr {[$inst findITerm SI] eq "NULL"}] "plain stage $name is a scan flop"
    continue
  }
  if {![dict exists $on_chain $name]} {
    incr off_chain
    if {$off_chain <= 5} {
      puts "  $name is on no chain"
    }
    continue
  }
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL" && [$block findBTerm scan_en] ni [$net getBTerms]} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set net [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
  }
  if {$net eq "NULL" || [$block findBTerm scan_en] ni [$net getBTerms]} {
    incr enable_faults
  }
}
check [expr {$off_chain == 0}] "$off_chain flops are on no chain"
check [expr {$enable_faults == 0}] "$enable_faults scan enables do not come from scan_en"

set enable_net [[$block findBTerm scan_en] getNet]
set enable_fanout [llength [$enable_net getITerms]]
check [expr {$enable_fanout <= $scan_enable_fanout}] "scan_en drives $enable_fanout pins without a buffer tree"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan $level: $failures of $checks checks failed"
  exit 1
}
puts "check_floorplan $level: all $checks checks pass"
exit 0
