# ============================================================================
# scan_replace.tcl : swap plain flops for the kit's scan flops
# ============================================================================

set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

foreach {plain scan} $scan_swap {
  set scan_master($plain) [[ord::get_db] findMaster $scan]
}

# The scan flops have other pins than the plain ones, so each flop is built
# anew under its own name, with the same nets, and its enable on scan_en.
# The scan input stays open until the chains are stitched after placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [$inst findITerm SI] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[is_plain_stage $name]} {
    incr kept
    continue
  }
  if {![info exists scan_master([$master getName])]} {
    error "scan: $name is a [$master getName], which has no scan twin"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master([$master getName]) $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops swapped, $kept synchronizer and scan pipeline stages left plain"
