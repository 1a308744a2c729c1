# Boxes of a placed level by kind, for flow/scripts/picture.py
source $::env(FLOW_SETUP)
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $file [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $file [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file [box_line pin $box]
    }
  }
}
close $file
