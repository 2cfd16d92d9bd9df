# ============================================================================
# spares.tcl : spare cell groups, fixed ahead of placement
# ============================================================================

# Sourced by place.tcl after the first placement by wire length, which
# gives the registers of the named logic their rough places. The groups
# are fixed, dont_touch and tied before the timing-driven placement, so
# that no later stage sizes, moves, buffers or removes them.

set block    [ord::get_db_block]
set die      [$block getCoreArea]
set sites    [[lindex [$block getRows] 0] getSite]
set site_w   [$sites getWidth]

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

# Keep-outs around macros and partitions, and along the core's edge
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] in [list $bank_macro $queue_macro]} {
    set macro_margin [dbu $spare_macro_keepout]
  } else {
    set macro_margin [dbu $spare_block_keepout]
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
                         [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
}
set edge [dbu $spare_edge_keepout]
set core_x0 [expr {[$die xMin] + $edge}]
set core_y0 [expr {[$die yMin] + $edge}]
set core_x1 [expr {[$die xMax] - $edge}]
set core_y1 [expr {[$die yMax] - $edge}]

# Physical cells already fixed (taps and end caps) take their sites.
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE"} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free intervals of each row, as {y orient x0 x1 ...}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {$y0 < $core_y0 || $y1 > $core_y1} continue
  set blocked {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 < $y1 && $ky1 > $y0} {
      lappend blocked [list $kx0 $kx1]
    }
  }
  if {[dict exists $taken $y0]} {
    lappend blocked {*}[dict get $taken $y0]
  }
  set free {}
  set start [expr {max([$box xMin], $core_x0)}]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span bx0 bx1
    if {$bx0 > $start} {
      lappend free [list $start [expr {min($bx0, $core_x1, [$box xMax])}]]
    }
    set start [expr {max($start, $bx1)}]
  }
  set end [expr {min([$box xMax], $core_x1)}]
  if {$end > $start} {
    lappend free [list $start $end]
  }
  lappend rows [list $y0 [$row getOrient] [$box xMin] $free]
}

# ----------------------------------------------------------------------------
# Group slots
# ----------------------------------------------------------------------------

set group_width 0
foreach {type master_name} $spare_group {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set group_master($type) $master
  incr group_width [$master getWidth]
}
set row_h [[lindex [$block getRows] 0] getBBox]
set row_h [expr {[$row_h yMax] - [$row_h yMin]}]

# The free slot nearest to (x, y) within the window, taken from its row.
# Returns {x y orient} or an empty list.
proc take_slot {x y window_x window_y} {
  global rows group_width site_w
  set best {}
  set best_cost 0
  set best_row -1
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_y orient row_x free
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $window_y} continue
    foreach span $free {
      lassign $span fx0 fx1
      set low  [expr {$row_x + (($fx0 - $row_x + $site_w - 1) / $site_w) * $site_w}]
      set high [expr {$row_x + (($fx1 - $group_width - $row_x) / $site_w) * $site_w}]
      if {$high < $low} continue
      set gx [expr {$row_x + (($x - $group_width / 2 - $row_x) / $site_w) * $site_w}]
      set gx [expr {min(max($gx, $low), $high)}]
      set cost [expr {abs($gx + $group_width / 2 - $x) + $dy}]
      if {abs($gx + $group_width / 2 - $x) > $window_x} continue
      if {$best_row < 0 || $cost < $best_cost} {
        set best [list $gx $row_y $orient]
        set best_cost $cost
        set best_row $index
      }
    }
  }
  if {$best_row < 0} {
    return {}
  }

  # The slot and a cell's width either side leave the row's free list.
  lassign $best gx
  lassign [lindex $rows $best_row] row_y orient row_x free
  set gap [expr {2 * $site_w}]
  set kept {}
  foreach span $free {
    lassign $span fx0 fx1
    if {$fx1 <= $gx - $gap || $fx0 >= $gx + $group_width + $gap} {
      lappend kept $span
      continue
    }
    if {$gx - $gap > $fx0} {
      lappend kept [list $fx0 [expr {$gx - $gap}]]
    }
    if {$gx + $group_width + $gap < $fx1} {
      lappend kept [list [expr {$gx + $group_width + $gap}] $fx1]
    }
  }
  lset rows $best_row [list $row_y $orient $row_x $kept]
  return $best
}

# ----------------------------------------------------------------------------
# Grid over the standard-cell area
# ----------------------------------------------------------------------------

set slots {}
lassign $spare_grid($level) first_x first_y pitch_x pitch_y
set pitch_x [dbu $pitch_x]
set pitch_y [dbu $pitch_y]
for {set y [expr {[$die yMin] + [dbu $first_y]}]} {$y < [$die yMax]} {incr y $pitch_y} {
  for {set x [expr {[$die xMin] + [dbu $first_x]}]} {$x < [$die xMax]} {incr x $pitch_x} {
    set slot [take_slot $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
    if {[llength $slot]} {
      lappend slots [concat $slot grid]
    }
  }
}
set grid_groups [llength $slots]

# ----------------------------------------------------------------------------
# Named logic
# ----------------------------------------------------------------------------

# Register centres of the logic that a late change is likeliest to touch,
# from the first placement
set targets {}
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} continue
  set name [$inst getName]
  foreach pattern $spare_logic($level) {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
if {![llength $targets]} {
  error "spares: no register of $level matches the named logic"
}

proc group_centre {slot} {
  global group_width row_h
  lassign $slot gx gy
  return [list [expr {$gx + $group_width / 2}] [expr {$gy + $row_h / 2}]]
}

proc uncovered {targets slots reach} {
  set left {}
  set centres {}
  foreach slot $slots {
    lappend centres [group_centre $slot]
  }
  foreach target $targets {
    lassign $target tx ty
    set near 0
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($cx - $tx) + abs($cy - $ty) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $target
    }
  }
  return $left
}

# Greedy cover: a group goes where it reaches the most registers still
# out of reach, until every one is reached or has no slot near it.
set reach [dbu $spare_reach($level)]
set left [uncovered $targets $slots $reach]
set unreached 0
while {[llength $left]} {
  set best {}
  set best_count -1
  foreach candidate $left {
    lassign $candidate cx cy
    set count 0
    foreach target $left {
      lassign $target tx ty
      if {abs($cx - $tx) + abs($cy - $ty) <= $reach / 2} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lassign $best bx by
  set slot [take_slot $bx $by [expr {$reach / 2}] [expr {$reach / 2}]]
  if {![llength $slot]} {
    incr unreached
    set left [lsearch -all -inline -not -exact $left $best]
    continue
  }
  lappend slots [concat $slot logic]
  set left [uncovered $left [list $slot] $reach]
}
set logic_groups [expr {[llength $slots] - $grid_groups}]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set index 0
foreach slot $slots {
  lassign $slot gx gy orient origin
  set group [format "%sg%03d" $spare_prefix $index]
  puts [format "Spares: %s at %8.3f %8.3f, %s" $group [um $gx] [um $gy] $origin]
  set low  [odb::dbNet_create $block ${group}_low]
  set high [odb::dbNet_create $block ${group}_high]
  set x $gx
  foreach {type master_name} $spare_group {
    set master $group_master($type)
    set inst [odb::dbInst_create $block $master ${group}_$type]
    $inst setOrient $orient
    $inst setLocation $x $gy
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$type eq "tie_low"} {
          $iterm connect $low
        } elseif {$type eq "tie_high"} {
          $iterm connect $high
        }
      } elseif {[$mterm getName] in $spare_high_pins} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set channel [open $::env(NETLIST)]
set synthesized [regexp -all -line {^\s+\w+_ASAP7_75t_\w+\s} [read $channel]]
close $channel
set cells [expr {[llength $slots] * [llength $spare_group] / 2}]
set share [expr {100.0 * $cells / $synthesized}]
puts [format "Spares: %d groups (%d on the grid, %d over the named logic), %d cells, %.2f%% of %d synthesized cells" \
  [llength $slots] $grid_groups $logic_groups $cells $share $synthesized]
puts [format "Spares: %d registers of the named logic, %d without a free slot within %.1f um" \
  [llength $targets] $unreached [expr {$spare_reach($level) / 2}]]
if {$share < $spare_share_min || $share > $spare_share_max} {
  error [format "spares: %.2f%% of the synthesized cells, outside %.1f to %.1f%%" $share $spare_share_min $spare_share_max]
}
