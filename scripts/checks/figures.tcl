# Floorplan and clock figures of one level's database against the specification's targets.
# Part layout: utilization, channels between lanes and SLVT share. Part clock: insertion
# delay and spread of the registers' clock arrivals at one corner.
source $::env(FLOW_SETUP)
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set part $::env(CHECK_PART)
set misses 0

proc figure {name value unit target judged} {
  set result [expr {$judged eq "" ? "" : ($judged ? "pass" : "MISS")}]
  puts [format "FIGURE %-34s %10s %-3s  %-40s %s" $name $value $unit $target $result]
  if {$judged ne "" && !$judged} {
    incr ::misses
  }
}

proc finish {} {
  if {$::misses} {
    puts "check-figures: FAIL, $::level $::part, $::misses misses"
    exit 1
  }
  puts "check-figures: PASS, $::level $::part"
  exit 0
}

# Vt share among cells with transistors that switch: taps, fillers and decaps aside
proc vt_counts {block} {
  set counts {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

if {$part eq "layout"} {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts "check-figures: $level layout from $database"

  # utilization: every cell, taps included, and every macro over the core. Fill and decap
  # cells that the last stage puts in the gaps are not counted.
  set area 0.0
  set lanes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "dcmp_lane"} {
      lappend lanes $inst
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] / double($dbu) * [$core dy] / $dbu)}]
  # The partition's 54% holds for the routed lane. Before that the tree and repair are still to
  # come, so only the upper bound applies.
  if {$level eq "dcmp_lane" && [regexp {(5_route|6_final)\.odb$} $database]} {
    figure utilization [format %.1f $utilization] % "54 +- 2 (partition)" [expr {abs($utilization - 54.0) <= 2.0}]
  } elseif {$level eq "dcmp_lane"} {
    figure utilization [format %.1f $utilization] % "at most 56, 54 +- 2 once routed" [expr {$utilization <= 56.0}]
  } else {
    figure utilization [format %.1f $utilization] % "no target at the top" ""
  }

  # plain channels between neighbouring lanes
  if {$level eq "dcmp_top"} {
    if {![llength $lanes]} {
      figure "lanes placed" 0 "" "LANES" 0
    }
    set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    for {set index 1} {$index < [llength $lanes]} {incr index} {
      set west [lindex $lanes [expr {$index - 1}]]
      set east [lindex $lanes $index]
      set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
      figure "channel [string map {\\ {}} [$west getName]] to [string map {\\ {}} [$east getName]]" [format %.2f $channel] um "at most 12" [expr {$channel <= 12.0 + 1e-6}]
    }
  }

  # SLVT share of the level's own cells, and at the top of the whole block with its lanes
  set counts [vt_counts $block]
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  figure "SLVT share, $level cells" [format %.1f $share] % "at most 32 ([dict get $counts SL] of $total)" [expr {$share <= 32.0}]
  if {$level eq "dcmp_top"} {
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $::env(CHECK_LANE_DB)
    set lane_counts [vt_counts [[$lane_db getChip] getBlock]]
    set copies [llength $lanes]
    set slvt [expr {[dict get $counts SL] + $copies * [dict get $lane_counts SL]}]
    set all [expr {$total + $copies * ([dict get $lane_counts L] + [dict get $lane_counts R] + [dict get $lane_counts SL])}]
    set share [expr {100.0 * $slvt / $all}]
    figure "SLVT share, with $copies lanes" [format %.1f $share] % "at most 32 ($slvt of $all)" [expr {$share <= 32.0}]
    puts "check-figures: lane cells from $::env(CHECK_LANE_DB)"
  }
  finish
}

# clock part: one corner, no derates, clocks propagated through the built tree
set corner $::env(CHECK_CORNER)
foreach library [concat $::cell_libs($corner) $::env(CHECK_MACRO_LIBS)] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
puts "check-figures: $level clocks at $corner from $database"
if {$::env(CHECK_CLOCK_TREE) ne "1"} {
  figure "clock tree" none "" "built (4_cts or later)" 0
  finish
}
read_sdc $::env(CHECK_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]

# extracted wires once the level is routed, placement estimates before
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(CHECK_OUT)/clock_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "check-figures: parasitics extracted"
} else {
  source $::set_rc
  set kind [expr {$level eq "dcmp_lane" ? "partition" : "top"}]
  set_routing_layers -signal [join $::signal_layers($kind) -] -clock [join $::clock_layers($kind) -]
  estimate_parasitics -placement
  puts "check-figures: parasitics estimated from placement"
}

# Figures from the specification: the lane's insertion is a budget, the top's an estimate.
# Every register must lie within the allowed mismatch of its level's mean, because the
# top's tree matches one latency for the lane's flops and the registers that face them.
set budget [dict get {dcmp_lane {slow 300 fast 140} dcmp_top {slow 600 fast 280}} $level $corner]
set mismatch [dict get {slow 30 fast 15} $corner]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set arrivals {}
  foreach cell [all_registers -cells -edge_triggered -clock $clock] {
    if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    lappend arrivals [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
  }
  if {![llength $arrivals]} {
    figure "$clock registers" 0 "" "at least one flop" 0
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set deviation [expr {max($high - $mean, $mean - $low)}]
  if {$clock eq "clk"} {
    if {$level eq "dcmp_lane"} {
      figure "$clock insertion, mean of [llength $arrivals] flops" [format %.1f $mean] ps "at most $budget (lane budget)" [expr {$mean <= $budget}]
    } else {
      figure "$clock insertion, mean of [llength $arrivals] flops" [format %.1f $mean] ps "about $budget (estimate)" ""
    }
    figure "$clock skew, highest - lowest" [format %.1f [expr {$high - $low}]] ps "" ""
    figure "$clock flops, farthest from mean" [format %.1f $deviation] ps "at most $mismatch (allowed mismatch)" [expr {$deviation <= $mismatch}]
  } else {
    figure "$clock insertion, mean of [llength $arrivals] flops" [format %.1f $mean] ps "" ""
    figure "$clock skew, highest - lowest" [format %.1f [expr {$high - $low}]] ps "" ""
  }
}
finish
