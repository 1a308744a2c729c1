# Vt ECO: the setup misses that the routed stages leave, mended by threshold voltage alone.
# The kit's L, R and SL cells share their size and pins, so a swap keeps the extracted wires
# and the session's timing is the final timing. Run lane-22e's setup stage read -27.5 ps
# extracted after its route, where sizing had promised better before it.

# one step faster: R to L, L to SL
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> family vt]} {
    return ""
  }
  return [expr {$vt eq "R" ? "${family}_ASAP7_75t_L" : "${family}_ASAP7_75t_SL"}]
}

# Clock gates, latches and the tree's cells keep their masters, so that no clock arrival
# moves. A register may swap: its clock pin's load is the same in each flavour.
proc swappable {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(ICG|DHL|DLL|fakeram)} $master]} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
    if {$net ne "NULL" && [$net getNet] ne "NULL" && [[$net getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# cells of the setup paths under the margin, one path an endpoint: each driving cell, and
# the register that captures, whose setup time falls with its threshold voltage. A path
# from an input port has no other register: in run lane-29 the input rst to
# rsv_entry_valid_reg missed by 0.4 ps at sign-off with every cell on it already SL.
proc failing_cells {limit margin} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count $limit -endpoint_path_count 1] {
    # the path's pins run from its endpoint back to its clock source
    set end_pin [[$path_end path] pin]
    foreach pin [[$path_end path] pins] {
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      if {[get_property $pin direction] ne "output" && $pin ne $end_pin} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  return $cells
}

# The session read the SDC before the parasitics, so its port budgets stand on the register
# that was nearest the mean clock arrival on a tree without wires. They are set again on the
# extracted tree, as sign-off sets them: in run lane-29 this stage saw the input rst at
# -9.5 ps where sign-off read -0.4 ps.
read_sdc [file join [file dirname $::env(SDC)] boundary.sdc]

# The swaps aim 5 ps above zero, as the setup stage does; hold keeps 2 ps.
set setup_margin 5.0
set hold_floor 2.0
set swapped [dict create]
set frozen [dict create]
puts [format "eco: Vt stage, worst setup %.1f ps, worst hold %.1f ps" [worst_setup] [worst_hold]]

# Run lane-29's stage still gained 3.1 ps in its eighth round, so it may take twelve.
for {set round 1} {$round <= 12} {incr round} {
  if {[worst_setup] >= $setup_margin} {
    break
  }

  # each failing path's cells one step faster
  set changed {}
  dict for {name cell} [failing_cells 2000 $setup_margin] {
    if {[dict exists $frozen $name] || ![swappable $cell]} {
      continue
    }
    set master [get_property $cell ref_name]
    set faster [faster_master $master]
    if {$faster eq ""} {
      continue
    }
    set library_cell [lindex [get_lib_cells -quiet */$faster] 0]
    if {$library_cell eq ""} {
      continue
    }
    replace_cell $cell $library_cell
    if {![dict exists $swapped $name]} {
      dict set swapped $name [list $master $cell]
    }
    lappend changed $name
  }
  if {[llength $changed] == 0} {
    puts "eco: round $round finds no cell left to swap"
    break
  }

  # Hold at the fast corner stays above its floor: a swapped cell on a path under it goes
  # back to the master it had before the stage, and is not swapped again.
  set reverted 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $swapped $name] && ![dict exists $frozen $name]} {
        replace_cell $cell [lindex [get_lib_cells */[lindex [dict get $swapped $name] 0]] 0]
        dict unset swapped $name
        dict set frozen $name 1
        incr reverted
      }
    }
  }
  puts [format "eco: round %d swapped %d cells, put back %d for hold; setup %.1f ps, hold %.1f ps" \
    $round [llength $changed] $reverted [worst_setup] [worst_hold]]
}

set to_super_low 0
dict for {name entry} $swapped {
  if {[string match *_SL [get_property [lindex $entry 1] ref_name]]} {
    incr to_super_low
  }
}
puts [format "eco: %d cells faster by threshold voltage (%d now SL); setup %.1f ps, hold %.1f ps" \
  [dict size $swapped] $to_super_low [worst_setup] [worst_hold]]
