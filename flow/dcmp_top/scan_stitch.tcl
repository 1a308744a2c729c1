# The top's scan stitching: the shared stage (flow/scripts/scan_stitch.tcl), then the spine
# part of each of chains 0 to 3 is ordered again by clock group.
#
# The shared order runs along the spine in strips, so that consecutive registers are near
# each other but often under different taps of the trunk or behind different clock gates.
# A shift path is a QN-to-SI wire with no logic, and two registers under different
# branches share only the trunk above the branch point, so the 5% early and late derates
# on the rest of both clock paths (about 400 ps at FF, 640 at SS) exceed it: in run top-27,
# 10,116 of the 11,123 hold buffers that the tree stage inserted drove a scan input. Here a
# chain visits one clock group after another, a group being the registers that the tree
# stage will hang under one tap (the nearest of the trunk's sixteen, by x) behind one clock
# gate or none, so that only the hops between groups cross branches. The chain keeps its
# shape: out along the spine through the upper half of its share of registers, group by
# group from the east, and back through the lower half from the west, ending by the east
# edge as before.

source flow/scripts/scan_stitch.tcl

# the trunk's taps, as flow/dcmp_top/clock_tree.tcl builds them: a binary tree in x from the
# core's middle, four levels deep, so tap i stands at (2i + 1) / 32 of the core's width
set core [$block getCoreArea]
set tap_count 16
proc tap_of {inst} {
  set x [centre $inst x]
  set width [expr {double([$::core dx])}]
  set index [expr {int(floor(($x - [$::core xMin]) / ($width / $::tap_count)))}]
  return [expr {max(0, min($::tap_count - 1, $index))}]
}

# the clock gate whose output clocks a register, or "" for the core clock itself
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# registers in groups by tap and gate, the taps in the given order, the groups of a tap by
# their mean x along the way, each group in strips as the shared order does
proc grouped_order {insts taps descending} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [list [tap_of $inst] [gate_of $inst]] $inst
  }
  set order {}
  foreach tap $taps {
    set keyed {}
    dict for {key members} $groups {
      if {[lindex $key 0] != $tap} {
        continue
      }
      set sum 0.0
      foreach inst $members {
        set sum [expr {$sum + [centre $inst x]}]
      }
      set mean [expr {$sum / [llength $members]}]
      lappend keyed [list [expr {$descending ? -$mean : $mean}] $members]
    }
    foreach item [lsort -real -index 0 $keyed] {
      set order [concat $order [serpentine [lindex $item 1] x $descending $::band]]
    }
  }
  return $order
}

set taps_east {}
for {set i 0} {$i < $tap_count} {incr i} {
  lappend taps_east $i
}
set taps_west [lreverse $taps_east]
set chain_lines {}
set group_hops 0
foreach chain $chain_report {
  lassign $chain index in names out
  if {$index == 4} {
    lappend chain_lines $chain
    continue
  }
  # the chain as stitched: lanes, the lockup latch, then the spine's registers
  set spine {}
  set head {}
  foreach name $names {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend spine $inst
    } else {
      lappend head $name
    }
  }
  set latch [$block findInst [lindex $head end]]
  if {$latch eq "NULL" || ![string match scan_lockup_* [$latch getName]]} {
    error "scan: chain $index does not leave the lanes through a lockup latch"
  }

  # out through the upper half from the east, back through the lower half from the west
  set sorted [lsort -command [list apply {{a b} {expr {[centre $a y] - [centre $b y]}}}] $spine]
  set half [expr {[llength $sorted] / 2}]
  set ordered [concat [grouped_order [lrange $sorted $half end] $taps_west 1] \
    [grouped_order [lrange $sorted 0 [expr {$half - 1}]] $taps_east 0]]
  set ordered [guard_end $ordered]
  if {[llength $ordered] != [llength $spine]} {
    error "scan: chain $index reordered [llength $ordered] of [llength $spine] registers"
  }

  set previous [[$latch findITerm Q] getNet]
  set last_group ""
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set group [list [tap_of $inst] [gate_of $inst]]
    if {$group ne $last_group} {
      incr group_hops
      set last_group $group
    }
  }
  set port [$block findBTerm $out]
  set old [$port getNet]
  $port connect $previous
  if {$old ne "NULL" && $old ne $previous} {
    release_dead $old
  }
  lappend chain_lines [list $index $in [concat $head [lmap inst $ordered {$inst getName}]] $out]
}
puts "scan: spine registers of chains 0 to 3 ordered by clock group, $group_hops group changes"

set file [open $build/scan_chains.txt w]
foreach chain $chain_lines {
  lassign $chain index in names out
  puts $file "chain $index $in [llength $names] [join $names { }] $out"
}
close $file

write_db $build/3_2_scan.odb
