# ============================================================================
# check_floorplan_bad.tcl : faults that the floorplan check must find
# ============================================================================

set block [ord::get_db_block]

# One bank macro turned back to R0 breaks its pair.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_macro && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set macro $inst
    break
  }
}

# A cell moved into the halo of that macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$macro getBBox]
    $inst setLocation [expr {[$box xMax] + [dbu 0.5]}] [expr {[$box yMin] + [dbu 10.0]}]
    break
  }
}

# The flow's layer setting raised above the partition's
set max_routing_layer(psa_engine) M7

# One scan input left open, which cuts its chain
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}
