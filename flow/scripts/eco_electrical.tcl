# Electrical ECO: clock drivers over the clock-pin slew limit are sized up or their leaves
# split, then slew, capacitance and fanout are repaired.

# Clock pins: 60 ps at the typical corner in sign-off. The session reads slew at SS. The
# first ECO of the lane (run lane-20) read 64.8 ps at SS as its worst clock pin, where
# sign-off had read 62.4 ps at TT on the same routing (run lane-18), so the two corners
# differ by a few per cent here, not the 1.3 times assumed before: 55 ps at SS stands for
# the limit with margin.
# Names from the database may already escape their brackets; the timer's patterns must.
proc escaped {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  return [string map {[ \\[ ] \\]} $plain]
}
proc next_size {master} {
  set sizes(BUF) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set sizes(ICG) {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  foreach kind {BUF ICG} {
    set at [lsearch -exact $sizes($kind) $master]
    if {$at >= 0 && $at + 1 < [llength $sizes($kind)]} {
      return [lindex $sizes($kind) [expr {$at + 1}]]
    }
  }
  return ""
}
source flow/scripts/clock_leaf.tcl
set worst_clock 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [escaped [$net getName]]] -filter "direction == input"] {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  set worst_clock [expr {max($worst_clock, $worst)}]
  if {$driver eq "" || $worst <= 55} {
    continue
  }
  set master [[$driver getMaster] getName]
  set larger [next_size $master]
  if {$larger eq "" && [string match BUF* $master]} {
    split_leaf $net $driver
    lappend split_drivers $driver
    puts [format "eco: %s split at %.1f ps of clock slew, %s is the largest size" [$net getName] $worst $master]
    continue
  } elseif {$larger eq ""} {
    puts [format "eco: %s keeps %s at %.1f ps of clock slew, no larger size" [$net getName] $master $worst]
    continue
  }
  replace_cell [get_cells [escaped [$driver getName]]] [lindex [get_lib_cells */$larger] 0]
  puts [format "eco: %s from %s to %s, clock pin slew %.1f ps at SS" [$driver getName] $master $larger $worst]
}
puts [format "eco: worst clock pin slew at SS before sizing %.1f ps" $worst_clock]

repair_design
