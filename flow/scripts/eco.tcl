# ECO stages on the routed database, each in two sessions. ECO_PART=extract writes the
# parasitics of ECO_IN; a repair session then reads them and repairs one class of miss
# (ECO_STAGE): electrical (clock pins over the slew limit, then slew, capacitance and
# fanout), setup, or hold (buffers only). New and resized cells are legalized with every
# other cell locked, their nets lose their wires and are routed again, and the stage
# writes its own database.
source flow/scripts/open.tcl
source scripts/checks/endpoint_slacks.tcl
set stage $::env(ECO_STAGE)
read_db $build/$::env(ECO_IN).odb
set ::clock_tree_built 1
read_level_sdc
set_level_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

if {$::env(ECO_PART) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $build/${stage}_input.spef

  # the input's endpoints, extracted, for the stage-margin table
  foreach corner $corners {
    read_spef -corner $corner $build/${stage}_input.spef
  }
  write_endpoint_slacks $reports/$::env(ECO_IN)_endpoints.tsv $level $::env(ECO_IN)
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/$::env(ECO_IN)_hold.rpt
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  exit 0
}

foreach pattern $::dont_use_cells {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
foreach corner $corners {
  read_spef -corner $corner $build/${stage}_input.spef
}
puts "eco: $stage, before"
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental

# every cell as it stands, locked so that legalization moves only what the repair adds or
# resizes
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set split_drivers {}
if {$stage eq "5_2_eco_electrical"} {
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
} elseif {$stage eq "5_3_eco_setup"} {
  # Sizing alone: buffering here builds its trees from the incremental global route, which
  # holds no route for the untouched nets, and stopped with RSZ-0074 in run lane-21.
  repair_timing -setup -setup_margin 0 -skip_last_gasp -max_passes 3 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
} elseif {$stage eq "5_4_eco_hold"} {
  # repair_timing inserts buffers alone for hold; the set-up bars the delay cells.
  set hold_percent [expr {$level eq "dcmp_top" ? 33 : 20}]
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_percent} message]} {
    puts "eco: hold repair stopped: $message"
  }
} else {
  error "eco: no stage $stage"
}

# new and resized cells are legalized around the locked rest
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend touched $inst
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
}
# New and resized cells keep a site free on each side. Placed against a flop, a new buffer
# left its scan input without an access point, and the route stopped there three times
# (DRT-1231 on u_stage.body_from[11]_reg/SI, run lane-22's electrical stage), even with the
# wires around it torn up.
set padded [lmap inst $touched {$inst getName}]
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
# a split leaf's driver keeps its place, but its output net lost half its sinks
lappend touched {*}$split_drivers
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    if {[lindex $before($name) 1] ne [$inst getLocation] && $inst ni $touched} {
      lappend touched $inst
    }
    $inst setPlacementStatus [lindex $before($name) 2]
  }
}
check_placement -verbose

# their nets lose their wires and are routed again
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
# pins on which an earlier try's route stopped (flow/scripts/eco_stage.sh)
if {[info exists ::env(ECO_UNWIRE)] && [file exists $::env(ECO_UNWIRE)]} {
  set listed [open $::env(ECO_UNWIRE)]
  foreach pin [split [string trim [read $listed]] "\n"] {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the listed pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: the listed pin $pin has no net"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
    puts "eco: $pin stopped an earlier route; [[$iterm getNet] getName] loses its wires"
  }
  close $listed
}
set unwired 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [llength $touched] cells new, resized or moved; [dict size $nets] nets to route again, $unwired of them had wires"
# ECO_PLACED_ONLY=1 writes the legalized database before its route and stops, so that
# the placement can be read
if {[info exists ::env(ECO_PLACED_ONLY)] && $::env(ECO_PLACED_ONLY) eq "1"} {
  write_db $build/${stage}_placed.odb
  puts "eco: wrote $build/${stage}_placed.odb before the route"
  exit 0
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
global_connect

detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/${stage}_antennas.rpt
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/$stage.odb
