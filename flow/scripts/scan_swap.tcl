# Scan replacement: every flop becomes SDFHx1 with its name and connections kept, and its
# scan enable on scan_en. Chains are stitched after global placement.
source flow/scripts/open.tcl
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# Clock gates must open in test mode, or their registers can't shift.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$test_mode getName]} {
      error "clock gate [$inst getName] has SE on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not test_mode"
    }
  }
}

# ASAP7's scan flop has no reset, no enable and no negative edge, so only DFFHQN has a twin.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match DFFHQNx* [$master getName]]} {
    error "[$inst getName] is a [$master getName], which has no scan twin"
  }
  lappend flops $inst
}

foreach flop $flops {
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  set group [$flop getGroup]
  $flop rename ${name}__replaced
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # Until stitching, each register shifts into itself, so that SI is a timed endpoint.
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  odb::dbInst_destroy $flop
}
puts "scan: [llength $flops] flops replaced by [$scan_master getName]"

write_db $build/2_2_scan.odb
