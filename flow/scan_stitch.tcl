# ============================================================================
# scan_stitch.tcl : stitch scan chains by location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] && [$inst findITerm SI] ne "NULL"} {
    dict lappend domains [clock_domain $inst] $inst
  }
}

set chains_of [dict create]
foreach chain $scan_chains($level) {
  dict lappend chains_of "[lindex $chain 2]/rise" $chain
}
foreach domain [dict keys $domains] {
  if {![dict exists $chains_of $domain]} {
    error "scan: [llength [dict get $domains $domain]] flops in domain $domain, which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Ties and buffers that drove a scan output and now drive nothing
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

proc pin_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc long_axis {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width >= $height ? 0 : 1}]
}

# Zig-zag through bands across the long axis, starting at one of its ends
proc banded {insts axis start band} {
  set keyed {}
  foreach inst $insts {
    set location [$inst getLocation]
    set step [expr {abs([lindex $location $axis] - $start) / $band}]
    set across [lindex $location [expr {1 - $axis}]]
    lappend keyed [list $step [expr {$step % 2 ? -$across : $across}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain runs out along its stripe in the half nearer its scan input and
# back in the other half, so that both ends lie near the scan ports.
proc chain_order {insts pin band} {
  set axis   [long_axis $insts]
  set across [expr {1 - $axis}]
  set along  [lmap inst $insts {lindex [$inst getLocation] $axis}]
  set low    [tcl::mathfunc::min {*}$along]
  set high   [tcl::mathfunc::max {*}$along]
  set start  [expr {abs([lindex $pin $axis] - $low) <= abs([lindex $pin $axis] - $high) ? $low : $high}]

  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $across] $insts]
  set half   [expr {[llength $sorted] / 2}]
  set near   [lrange $sorted 0 [expr {$half - 1}]]
  set far    [lrange $sorted $half end]
  set middle [lindex [[lindex $sorted $half] getLocation] $across]
  if {[lindex $pin $across] > $middle} {
    lassign [list $far $near] near far
  }
  return [concat [banded $near $axis $start $band] [lreverse [banded $far $axis $start $band]]]
}

# Each domain is cut along its long axis into one stripe a chain, and the
# stripes go to the chains in the order of their scan inputs.
set band [dbu $scan_band_height]
set enable_order {}
dict for {domain insts} $domains {
  set axis   [long_axis $insts]
  set insts  [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $insts]
  set chains [lsort -integer -command [list apply {{block axis a b} {
    expr {[lindex [pin_location $block "scan_in\[[lindex $a 0]\]"] $axis] - [lindex [pin_location $block "scan_in\[[lindex $b 0]\]"] $axis]}
  }} $block $axis] [dict get $chains_of $domain]]
  set count  [llength $insts]
  set index  0
  foreach chain $chains {
    lassign $chain in_bit out_bit clock
    set first [expr {$index * $count / [llength $chains]}]
    set last  [expr {($index + 1) * $count / [llength $chains] - 1}]
    incr index
    set pin     [pin_location $block "scan_in\[$in_bit\]"]
    set members [chain_order [lrange $insts $first $last] $pin $band]

    # The chain's own flop nearest the scan input heads it. The functional
    # mode times scan_in like a data port, and at the farthest engine the
    # top's wire leaves little more than the head flop's setup.
    set head [lindex $members 0]
    set best -1
    foreach inst $members {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set head $inst
      }
    }
    set members [concat [list $head] [lsearch -all -inline -not -exact $members $head]]
    lappend enable_order {*}$members

    set previous [port_net $block "scan_in\[$in_bit\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # scan_out leaves its tie-off for the last flop's output.
    set out_port [$block findBTerm "scan_out\[$out_bit\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_drivers $old_net
    }
    $out_port connect $previous

    puts "Scan chain scan_in\[$in_bit\] to scan_out\[$out_bit\]: [llength $members] flops of $domain"
  }
}

# ----------------------------------------------------------------------------
# Scan-enable tree
# ----------------------------------------------------------------------------

# Neighbours along the chain order share a buffer, and the buffers are
# grouped the same way level by level up to scan_en. Timing-driven placement
# and repair would take the tree apart and string the enable through long
# chains of buffers, since the functional mode holds it constant, so the
# tree is kept from them.
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set scan_enable   [$block findNet scan_en]
set loads {}
foreach inst $enable_order {
  set iterm [$inst findITerm SE]
  $iterm disconnect
  lappend loads $iterm
}

# Above the leaves the buffers lie far apart, so they take fewer loads.
set depth 0
set fanout $scan_enable_fanout
while {[llength $loads] > $fanout} {
  incr depth
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name  "scan_enable_${depth}_[llength $drivers]"
    set net   [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${depth}_[llength $drivers]"]
    [$buffer findITerm Y] connect $net

    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  set fanout $scan_enable_upper_fanout
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
set_dont_touch [get_cells scan_enable_*]
set_dont_touch [get_nets {scan_en scan_enable_*}]
puts "Scan enable: [llength $enable_order] flops behind $depth levels of buffers"
