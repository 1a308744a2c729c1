# Clock tree, then setup and hold repair against the built tree
source flow/scripts/open.tcl
source scripts/checks/endpoint_slacks.tcl
read_db $build/3_place.odb
read_level_sdc
set_level_layers
foreach pattern $::dont_use_cells {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]

# A level may add its own steps around the tree (flow/<level>/clock_tree.tcl): arguments
# for the tree builder, and procedures run before the tree, once it is timed, and once its
# drivers are sized.
set ::cts_args {}
set ::hold_buffer_percent 20
# Names from the database may already escape their brackets; the timer's patterns must.
proc escaped {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  return [string map {[ \\[ ] \\]} $plain]
}
proc level_before_tree {} {}
proc level_after_tree {} {}
proc level_after_clock_drivers {} {}
proc level_after_setup_repair {} {}
if {[file exists flow/$level/clock_tree.tcl]} {
  source flow/$level/clock_tree.tcl
}

# Clock wires go on M5, whose resistance is a third of the platform's clock estimate.
set_wire_rc -clock -layer M5

# The tree builder would put the banks on a macro tree of their own, clocked well ahead of
# the flops. Their clock pins leave the net here and join the nearest leaf after the tree.
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set pin [$inst findITerm clk]
    lappend banks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# an LVT tree of strong buffers, which keeps the insertion delay near the budget
set tree_buffers {}
foreach size {4 8 12 16f} {
  lappend tree_buffers BUFx${size}_ASAP7_75t_L
}
level_before_tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$::cts_args

# A bank joins the leaf net of the nearest register that the tree feeds from the bank's
# own root through buffers alone, so never a gated branch.
proc fed_from {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc nearest_leaf {inst root} {
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach other [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || $net eq $root} {
      continue
    }
    lassign [$other getLocation] ox oy
    lappend candidates [list [expr {abs($ox - $x) + abs($oy - $y)}] $net]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [lindex $candidate 1]
    if {[fed_from $net $root]} {
      return $net
    }
  }
  error "clock: no leaf of [$root getName] near [$inst getName]"
}

foreach bank $banks {
  lassign $bank inst root
  set leaf [nearest_leaf $inst $root]
  [$inst findITerm clk] connect $leaf
  puts "clock: [$inst getName]/clk joins [$leaf getName], from [$root getName]"
}

# Port budgets count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_level_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
level_after_tree

# Sign-off holds clock pins to 60 ps of slew at the typical corner. A clock net whose
# register and gate clock pins see more than the limit below at the slow corner gets the
# next size of its driver, the tree's buffers and the clock gates alike, until none does or
# no larger size is left. Inputs of the tree's own buffers are left to the tree builder.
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

proc strengthen_clock_drivers {limit} {
  for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    set clock_nets 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      incr clock_nets
      set driver ""
      set worst 0.0
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          incr sinks
        }
      }
      if {$driver eq "" || !$sinks} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects [get_nets [escaped [$net getName]]] -filter "direction == input"] {
        if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst <= $limit} {
        continue
      }
      set master [[$driver getMaster] getName]
      set larger [next_size $master]
      if {$larger eq "" && [string match BUF* $master]} {
        split_leaf $net $driver
        puts [format "clock: %s split at %.1f ps of slew, %s is the largest size" [$net getName] $worst $master]
        incr resized
        continue
      } elseif {$larger eq ""} {
        puts [format "clock: %s keeps %s at %.1f ps of slew, no larger size" [$net getName] $master $worst]
        continue
      }
      replace_cell [get_cells [escaped [$driver getName]]] [lindex [get_lib_cells */$larger] 0]
      puts [format "clock: %s from %s to %s, sink slew %.1f ps" [$driver getName] $master $larger $worst]
      incr resized
    }
    puts "clock: round $round resized $resized drivers of $clock_nets clock nets"
    if {!$resized} {
      break
    }
    estimate_parasitics -placement
  }
}
strengthen_clock_drivers 70
level_after_clock_drivers

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair with the tree in place. The hold margin covers the few ps by which flat timing
# across the hierarchy reads a block's hold worse than the block alone.
repair_timing -setup -setup_margin 0 -skip_last_gasp -max_passes 10
level_after_setup_repair
# Hold buffers are held to a fifth of the cells (a level may set its own share). A repair that reaches that cap stops with
# RSZ-0060 and leaves its last misses to the reports and the next stage, rather than the run.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent $::hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency > $reports/4_cts_latency.rpt
write_endpoint_slacks $reports/4_cts_endpoints.tsv $level 4_cts
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/4_cts.odb
