# ============================================================================
# place_psa_locator.tcl : top registers held by the pins they serve
# ============================================================================

# Each spine stage serves the pins of the engine above it. Left free, the
# placer drew every stage towards the centre, where its pass-through wires
# end, and the wire to the engine's pins took the partition's budget. So the
# stage's registers are kept in the spine under that engine, each under the
# mean of the partition pins that it reaches within two cells. The
# dispatcher, the request arbiter and the centre stage stay between the
# middle engines, and the result queue and register port in the east column
# by their ports. The top is synthesized flat, so only registers carry
# their unit's name. They stay fixed while the rest of the logic is placed
# around them, and are legalized with it.

set block [ord::get_db_block]

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set spine_top [lindex [instance_box u_engine0] 1]
set die       [$block getDieArea]

set regions {}
foreach engine {0 1 2 3} {
  lassign [instance_box u_engine$engine] x0 y0 x1 y1
  lappend regions [list spine$engine [list $x0 0 $x1 $spine_top] [list u_spine$engine.*]]
}
lappend regions [list centre \
  [list [lindex [instance_box u_engine1] 2] 0 [lindex [instance_box u_engine2] 0] $spine_top] \
  {u_dispatch.* u_requests.* u_spine_centre.* u_core_reset.* u_core_rst_bypass.* u_scan_in_stage.* u_scan_out_stage.* root_sync_n* core_rst_q*}]
lappend regions [list east \
  [list [lindex [instance_box u_engine3] 2] 0 [$die xMax] [$die yMax]] \
  {u_result_output.* u_register_port.*}]

# ----------------------------------------------------------------------------
# Holding
# ----------------------------------------------------------------------------

# Partition pins and top ports that a cell reaches through at most depth
# cells, other registers not counted. Clock pins and nets of wide fanout,
# such as the resets and the scan enable, say nothing about where a
# register belongs.
proc pins_near {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} continue
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set master [$neighbour getMaster]
      if {[$master isBlock]} {
        if {[string match psa_* [$master getName]]} {
          lappend found [list pin $other]
        }
      } elseif {$depth > 1 && ![is_flop $master]} {
        lappend found {*}[pins_near $neighbour [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# A register that reaches partition pins or ports is fixed under their
# mean, level with a port but at its own height under a partition, whose
# pins all lie on its edge. The others are left to the placer, since their
# place is set by the registers around them. Piled at the edge of their
# region, they crowded its routing.
proc hold_regions {regions} {
  set block [ord::get_db_block]
  set held {}
  foreach region $regions {
    lassign $region name box patterns
    lassign $box x0 y0 x1 y1
    set members 0
    set fixed 0
    foreach inst [$block getInsts] {
      set kept 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set kept 1
          break
        }
      }
      if {!$kept || [[$inst getMaster] getType] ne "CORE"} continue
      incr members

      set targets [pins_near $inst 2]
      if {![llength $targets]} continue
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set x_sum 0.0
      set y_sum 0.0
      set ports 0
      foreach target $targets {
        lassign $target kind object
        set target_box [$object getBBox]
        set x_sum [expr {$x_sum + ([$target_box xMin] + [$target_box xMax]) / 2.0}]
        if {$kind eq "port"} {
          set y_sum [expr {$y_sum + ([$target_box yMin] + [$target_box yMax]) / 2.0}]
          incr ports
        }
      }
      set x [expr {$x_sum / [llength $targets] - [$master getWidth] / 2.0}]
      if {$ports} {
        set y [expr {$y_sum / $ports - [$master getHeight] / 2.0}]
      }
      set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
      set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr fixed
    }
    if {!$members} {
      error "place: region $name holds no register"
    }
    puts [format "Region %-7s %5d registers, %5d held by the pins they serve" $name $members $fixed]
  }
  return $held
}
