# ============================================================================
# final_psa_locator.tcl : hold delays on the fill inputs, sized at FF
# ============================================================================

# Hold repair pads only the ends that miss its margin. By default it also
# keeps slack in hand at ends that meet it: on run P8's top that turned the
# port buffers of the front end's event inputs from BUFx2 into HB1xp67
# delay cells at ends that met hold at FF with 27 ps to spare, and spent
# 38 ps of their setup slack at SS (run record P9, section 3).
set eco_hold_missed_only 1

# The top's hold in sign-off follows its own layout's to within a few ps
# at FF, so its last repair aims at 8 ps of hold, over the 5 ps of the
# partitions' ECO, to keep its worst hold above run P7's 6.7 ps.
set eco_hold_margin 8

# Hold repair sizes the delay ahead of each fill pin of an engine before
# the routes are known, and the routed fast corner often needs less. On
# each fill input the delay cells that hold repair put there are taken out,
# nearest the pin first, for as long as the pin's hold slack at the fast
# corner stays at or above the margin. The delay they held goes back to the
# input's budget at the slow corner.
proc fill_hold_delays {margin} {
  set cells {}
  foreach pin [get_pins -quiet u_engine*/fill_*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set left [get_property $pin slack_min]
    set net  [get_nets -of_objects $pin]
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(HB|BUF)} [get_property $cell ref_name]]} {
        break
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[string match hold* [get_full_name $cell]] && [llength $loads] == 1} {
        set delay [expr {min([get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $driver arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {$left - $delay >= $margin} {
          dict set cells [get_full_name $cell] [list [get_full_name $pin] $left $delay]
          set left [expr {$left - $delay}]
        }
      }
      set net [get_nets -of_objects $input]
    }
  }
  return $cells
}

proc remove_fill_hold_delays {cells} {
  dict for {name figures} $cells {
    lassign $figures pin slack delay
    puts [format "Fill input: %s out ahead of %s, hold slack %.1f ps less %.1f ps" $name $pin $slack $delay]
  }
  if {[dict size $cells]} {
    remove_buffers {*}[lmap name [dict keys $cells] {get_cells $name}]
  }
  return [dict size $cells]
}
