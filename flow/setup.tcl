# ============================================================================
# setup.tcl : libraries, level and helpers shared by every step
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
file mkdir $build_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# Clock tree and routing repair hold at the fast corner and setup at the
# slow one, so those steps load both. A partition's view carries its corner
# in the file name.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach scene $corners {
  set options [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
  foreach lib $corner_libs($scene) {
    read_liberty {*}$options $lib
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty {*}$options [string map [list _slow.lib _$scene.lib] $lib]
    }
  }
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Constraints that count from the built clock tree, where the level's SDC
# has them, are set again once the layout's parasitics are known.
proc refresh_constraints {} {
  if {[llength [info procs ::hold_partition_budgets]]} {
    ::hold_partition_budgets $::budget_instances
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Instance names of the wrappers whose flops stay plain and off the scan
# chains (synchronizers and scan pipeline stages), taken from the RTL so
# that the flow follows a rename.
proc plain_stage_names {} {
  global rtl_dir
  set names {}
  foreach file [glob -nocomplain $rtl_dir/*/*.sv] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match module name} [regexp -all -inline {\m(psa_reset_sync|psa_sync|psa_scan_stage)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Reset registers written inline at the top: the root synchronizer and the
# register that feeds each unit's own synchronizer. The root's stages have
# an asynchronous clear, for which the kit has no scan flop.
set reset_registers {root_sync_n core_rst_q engine_rst_q frontend_rst_q}

proc is_plain_stage {inst_name} {
  global reset_registers
  foreach name [concat [plain_stage_names] $reset_registers] {
    if {[regexp "(^|\[./\])${name}\[./_\[\$\\\\\]" $inst_name]} {
      return 1
    }
  }
  return 0
}

proc is_spare {inst_name} {
  return [string match "$::spare_prefix*" $inst_name]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Port that a register's clock comes from, through buffers, inverters and
# clock gates; the edge flips with each inverter.
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set next NULL
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return [list none 0]
}

proc clock_domain {inst} {
  lassign [clock_root [$inst findITerm CLK]] port inverted
  set edge [expr {[string match DFFL* [[$inst getMaster] getName]] || [string match SDFL* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
  return [expr {$edge ? "$port/fall" : "$port/rise"}]
}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# Nets of a clock network above its leaves: every load is a clock buffer,
# inverter or gate, or a partition's clock pin.
proc clock_trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        set trunk 0
        break
      }
    }
    if {$trunk && $loads} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# The routers and repairs keep a level's clock trunks on the layers for
# which the tree was balanced (settings_route.tcl), in every routing stage.
# The layer range of set_routing_layers binds global routing alone; a
# per-net rule comes from the stage hook of the place-and-route tool
# (route_nets_on_layers). A level without an entry keeps the clock layer
# range alone.
proc hold_clock_trunk_layers {} {
  global level clock_trunk_layers
  if {![info exists clock_trunk_layers($level)]} {
    return {}
  }
  set nets [clock_trunk_nets]
  if {![llength [info procs ::route_nets_on_layers]]} {
    error "clock: the stage hook gives no per-net layer rule for the trunks of $level"
  }
  if {[llength $nets]} {
    ::route_nets_on_layers $nets $clock_trunk_layers($level)
  }
  puts "Clock: [llength $nets] trunk nets held to $clock_trunk_layers($level)"
  return $nets
}
