# ============================================================================
# write_netlist.tcl : Verilog netlist from a placed or routed DEF
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The top reads the partitions as abstracts, so they stay black boxes.
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
