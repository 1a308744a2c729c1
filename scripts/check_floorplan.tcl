# Holds a placed level and the flow's settings to the floorplan and scan targets. Every
# miss is printed, and the run fails when there is one.
source $::env(FLOW_SETUP)
set level $::env(LEVEL)
set build $::env(BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc miss {message} {
  puts "MISS $::level: $message"
  incr ::misses
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# boxes as {xmin ymin xmax ymax}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    if {![string match TAPCELL* [$master getName]]} {
      lappend cells $inst
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check $level: %d cells, %d macros, utilization %.1f%% counting macros" [llength $cells] [llength $macros] $utilization]

# routing layers of the set-up: partitions to M6, the top to M7, M8 and M9 power only
set kind [expr {$level eq "dcmp_lane" ? "partition" : "top"}]
set top_signal [expr {$kind eq "partition" ? "M6" : "M7"}]
if {[lindex $::signal_layers($kind) end] ne $top_signal || [lindex $::clock_layers($kind) end] ne $top_signal} {
  miss "signal layers $::signal_layers($kind) and clock layers $::clock_layers($kind) do not end at $top_signal"
}
if {$::power_only_layers ne {M8 M9}} {
  miss "power-only layers are $::power_only_layers, not M8 and M9"
}
foreach cell $::clock_buffers {
  if {$cell in $::clock_barred_cells || [regexp {x(1|2|3)(p\d+)?_|xp} $cell]} {
    miss "clock buffer list holds the weak cell $cell"
  }
}
set tech [[ord::get_db] getTech]
set top_routing [[$tech findLayer $top_signal] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && [$layer getRoutingLevel] > $top_routing} {
        miss "signal pin [$bterm getName] on [$layer getName], above $top_signal"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        miss "net [$net getName] is routed above $top_signal"
        break
      }
    }
  }
}

# edges of a pin: north, south, west or east, and its layer
proc pin_place {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die $::die
  set near $::dbu
  if {$y >= [$die yMax] - $near} {
    set edge north
  } elseif {$y <= [$die yMin] + $near} {
    set edge south
  } elseif {$x <= [$die xMin] + $near} {
    set edge west
  } elseif {$x >= [$die xMax] - $near} {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge [[$box getTechLayer] getName] [um $x] [um $y]]
}

if {$level eq "dcmp_lane"} {
  # utilization: 54% at the end, so at most that and no far below it once placed
  if {$utilization > 54.0 + 2.0 || $utilization < 40.0} {
    miss [format "utilization %.1f%% is outside 40%% to 56%%" $utilization]
  }

  # banks: upright on the south edge, west one mirrored and flush west, east one as drawn and flush east
  if {[llength $macros] != 2} {
    miss "[llength $macros] macros, expected two banks"
  } else {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    lassign $sorted west east
    foreach {bank orient side} [list $west MY west $east R0 east] {
      set box [$bank getBBox]
      if {[$bank getOrient] ne $orient} {
        miss "$side bank [$bank getName] is [$bank getOrient], not $orient"
      }
      if {[$box yMin] != [$core yMin]} {
        miss "$side bank [$bank getName] is not on the core's south edge"
      }
      if {($side eq "west" && [$box xMin] != [$core xMin]) || ($side eq "east" && [$box xMax] != [$core xMax])} {
        miss "$side bank [$bank getName] is not flush with the core's $side edge"
      }
      if {[$box getDY] < [$box getDX]} {
        miss "$side bank [$bank getName] is not upright"
      }
    }
  }

  # keep-out of 2 um around each bank
  set keepout [expr {round(2.0 * $dbu) - 1}]
  foreach bank $macros {
    set box [$bank getBBox]
    set zone [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    foreach cell $cells {
      if {[overlaps [corners [$cell getBBox]] $zone]} {
        miss "[$cell getName] lies within 2 um of bank [$bank getName]"
        break
      }
    }
  }

  # signal pins on the north edge on M5, supply pins on M6
  foreach bterm [$block getBTerms] {
    lassign [pin_place $bterm] edge layer
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne "M6"} {
        miss "supply pin [$bterm getName] on $layer, not M6"
      }
    } elseif {$edge ne "north" || $layer ne "M5"} {
      miss "pin [$bterm getName] on the $edge edge on $layer, not north on M5"
    }
  }
} else {
  # lanes: as drawn, on the south edge, west to east in name order, plain channels of at most 12 um
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq "dcmp_lane" ? $inst : [continue]}}]]
  if {[llength $lanes] < 6} {
    miss "[llength $lanes] lanes placed"
  }
  set names [lmap lane $lanes {$lane getName}]
  if {$names ne [lsort -dictionary $names]} {
    miss "lanes are not in name order from west to east"
  }
  set previous [$core xMin]
  foreach lane $lanes {
    set box [$lane getBBox]
    if {[$lane getOrient] ne "R0"} {
      miss "lane [$lane getName] is [$lane getOrient], not R0"
    }
    if {[$box yMin] != [$core yMin]} {
      miss "lane [$lane getName] is not on the core's south edge"
    }
    set channel [um [expr {[$box xMin] - $previous}]]
    if {$channel > 12.0 + 1e-6} {
      miss [format "channel west of %s is %.2f um, over 12" [$lane getName] $channel]
    }
    set zone [list $previous [$core yMin] [$box xMin] [$box yMax]]
    foreach cell $cells {
      if {[overlaps [corners [$cell getBBox]] $zone]} {
        miss "[$cell getName] lies in the channel west of [$lane getName]"
        break
      }
    }
    set previous [$box xMax]
  }
  if {[um [expr {[$core xMax] - $previous}]] > 12.0 + 1e-6} {
    miss "channel east of the last lane is over 12 um"
  }

  # outline about 6:1
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < 5.5 || $aspect > 6.5} {
    miss [format "outline is %.2f:1, not about 6:1" $aspect]
  }

  # pins beside the spine: streams in and ring on the west, filter stream and scan out on the east, clk and rst_n north in the middle
  set spine_bottom [um [[[lindex $lanes 0] getBBox] yMax]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [pin_place $bterm] edge layer x y
    if {$name eq "clk"} {
      if {$edge ne "north" || abs($x - [um [$die dx]] / 2) > 2.0} {
        miss [format "clk is at %.1f on the %s edge, not the middle of the north edge" $x $edge]
      }
      continue
    }
    # the core reset beside clk (specification, Floorplan, top pins)
    if {$name eq "rst_n"} {
      if {$edge ne "north" || abs($x - [um [$die dx]] / 2) > 8.0} {
        miss [format "rst_n is at %.1f on the %s edge, not beside clk" $x $edge]
      }
      continue
    }
    set wanted [expr {[string match sf_* $name] || [string match scan_out* $name] ? "east" : "west"}]
    if {$edge ne $wanted} {
      miss "pin $name on the $edge edge, not $wanted"
    } elseif {$y < $spine_bottom} {
      miss "pin $name is below the spine"
    }
  }

  # resolver within 50 um of the die's centre; repeaters on its legs may leave
  set centre [expr {[um [$die dx]] / 2}]
  set far 0
  foreach cell $cells {
    if {[string match u_resolve/* [$cell getName]] && ![string match BUF* [[$cell getMaster] getName]]} {
      set box [$cell getBBox]
      if {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $centre) > 50.0} {
        incr far
      }
    }
  }
  if {$far} {
    miss "$far resolver cells lie more than 50 um from the die's centre"
  }
}

# Scan chains traced in the database, from each scan_in port to its scan_out port. Repair
# may have put buffers or inverter pairs into a chain net, so each step searches the
# buffer tree behind the net for the next element.
proc next_element {net index} {
  set nets [list $net]
  for {set level 0} {$level < 64 && [llength $nets]} {incr level} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          return [list flop $inst [[$inst findITerm QN] getNet]]
        } elseif {$master eq "dcmp_lane" && $pin eq "scan_in\[$index\]"} {
          return [list lane $inst [[$inst findITerm "scan_out\[$index\]"] getNet]]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          return [list latch $inst [[$inst findITerm Q] getNet]]
        } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return [list port $bterm NULL]
        }
      }
    }
    set nets $further
  }
  return ""
}

proc chain_from {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  set seen {}
  while {1} {
    set next [next_element $net $index]
    if {$next eq ""} {
      miss "chain $index stops at net [$net getName] after [llength $elements] elements"
      return $elements
    }
    lassign $next kind inst net
    if {$kind eq "port"} {
      return $elements
    }
    if {[dict exists $seen [$inst getName]]} {
      miss "chain $index loops at [$inst getName]"
      return $elements
    }
    dict set seen [$inst getName] 1
    lappend elements [list $kind $inst]
    if {$net eq "NULL"} {
      miss "chain $index ends open at [$inst getName]"
      return $elements
    }
  }
}

set chains [expr {$level eq "dcmp_lane" ? 4 : 5}]
set on_chain {}
for {set index 0} {$index < $chains} {incr index} {
  if {[$block findBTerm "scan_in\[$index\]"] eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    miss "no scan ports for chain $index"
    continue
  }
  set elements [chain_from $index]
  set flops [lmap element $elements {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}]
  foreach flop $flops {
    dict set on_chain [$flop getName] $index
  }
  set last_flop [lindex $flops end]
  if {$last_flop ne "" && [lindex $elements end 1] eq $last_flop && [string match *meta* [$last_flop getName]]} {
    miss "chain $index ends on the synchroniser stage [$last_flop getName]"
  }
  if {$level eq "dcmp_top" && $index < 4} {
    set kinds [lmap element $elements {lindex $element 0}]
    set lane_names [lmap element $elements {expr {[lindex $element 0] eq "lane" ? [[lindex $element 1] getName] : [continue]}}]
    if {$lane_names ne [lmap lane $lanes {$lane getName}]} {
      miss "chain $index passes the lanes as {$lane_names}, not west to east"
    }
    # the lanes first as the RTL chains them, one lockup latch, then the spine's registers
    set head [lrange $kinds 0 [llength $lanes]]
    if {$head ne [concat [lrepeat [llength $lanes] lane] latch]} {
      miss "chain $index does not start with the lanes and one lockup latch: {$head}"
    }
    if {[lindex $kinds end] ne "flop"} {
      miss "chain $index ends on a [lindex $kinds end], not a register"
    }
  }
  puts "check $level: chain $index holds [llength $flops] registers in [llength $elements] elements"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    miss "register [$inst getName] is on no chain"
    break
  }
  if {[[$inst getMaster] isSequential] && [string match DFF* [[$inst getMaster] getName]]} {
    miss "register [$inst getName] was not replaced by a scan flop"
    break
  }
}

if {$misses} {
  puts "check $level: FAIL, $misses misses"
  exit 1
}
puts "check $level: PASS"
