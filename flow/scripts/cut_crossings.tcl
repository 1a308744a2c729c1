# Nets across north-south cuts of a placed top, by their pins' extent
# DB=<placed odb> CUTS="x1 x2 ..." openroad -exit flow/scripts/cut_crossings.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The return crossbar: the slots, the head register and the logic within four cells in
# front of them.
proc cone {inst depth} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock] || [info exists ::crossbar([$cell getName])]} {
      continue
    }
    set ::crossbar([$cell getName]) 1
    if {$depth > 1} {
      cone $cell [expr {$depth - 1}]
    }
  }
}

array set crossbar {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential] && ([string match {u_resolve/g_return*} $name] || [string match {u_resolve/b_line*} $name])} {
    set crossbar($name) 1
    cone $inst 4
  }
}
if {![array size crossbar]} {
  error "cut_crossings: no return slots found in $::env(DB)"
}
puts "cut_crossings: [array size crossbar] cells in the return crossbar"

# each net's extent once
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set low inf
  set high -inf
  set kind other
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set x [lindex [$inst getLocation] 0]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
    if {[info exists crossbar([$inst getName])]} {
      set kind crossbar
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set x [[$pin getBBox] xMin]
      set low [expr {min($low, $x)}]
      set high [expr {max($high, $x)}]
    }
  }
  if {$kind eq "other" && [string match u_resolve/* [$net getName]]} {
    set kind resolver
  }
  lappend spans [list $low $high $kind]
}

foreach cut $::env(CUTS) {
  set x [expr {$cut * $dbu}]
  set counts [dict create crossbar 0 resolver 0 other 0]
  foreach span $spans {
    lassign $span low high kind
    if {$low < $x && $high > $x} {
      dict incr counts $kind
    }
  }
  puts [format "cut_crossings: x = %s um: %d nets (crossbar %d, resolver %d, other %d)" $cut \
    [expr {[dict get $counts crossbar] + [dict get $counts resolver] + [dict get $counts other]}] \
    [dict get $counts crossbar] [dict get $counts resolver] [dict get $counts other]]
}
