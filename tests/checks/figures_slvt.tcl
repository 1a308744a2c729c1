# Bad input for the figures check: a copy of a lane database with 40% of its logic cells in SLVT
read_db $::env(GOOD_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set logic {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER)} $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name]} {
    continue
  }
  lappend logic $inst
}

# Swap LVT and RVT cells to their SLVT twins until 40% are SLVT.
set wanted [expr {int(0.4 * [llength $logic])}]
set slvt [llength [lmap inst $logic {expr {[string match *_SL [[$inst getMaster] getName]] ? 1 : [continue]}}]]
foreach inst $logic {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} {
    continue
  }
  set twin [$db findMaster [regsub {_(L|R)$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
write_db $::env(BAD_DB)
puts "figures_slvt: $slvt of [llength $logic] logic cells are SLVT in $::env(BAD_DB)"
