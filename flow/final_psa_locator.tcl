# ============================================================================
# final_psa_locator.tcl : hold delays on the fill inputs, sized at FF
# ============================================================================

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
