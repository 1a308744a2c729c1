# The top's own steps around the clock tree, sourced by flow/scripts/clock_tree.tcl.
#
# The tree builder would put the lanes on a macro tree of their own and bring each lane's
# clock pin forward by the insertion delay of its view and more (run top-06: the lanes'
# flops 54 to 184 ps ahead of the spine registers that face them). So the lanes' clock
# pins leave the net before the tree, like the banks', and each is fed after it at the
# arrival that puts the lane's flops level with the registers that face it: the mean
# arrival of those registers at SS less the lane's insertion delay at SS, which the
# lane's slow view gives as its clock pin's max_clock_tree_path.

# Balance the levels of gated and free branches, whose spread put up to 177 ps between
# neighbouring registers of a scan chain in run top-06.
set ::cts_args {-balance_levels}
# Hold repair at the top may use a third of the cells in buffers.
set ::hold_buffer_percent 33

set ::lane_clocks {}
proc level_before_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "dcmp_lane"} {
      set pin [$inst findITerm clk]
      lappend ::lane_clocks [list $inst [$pin getNet]]
      $pin disconnect
    }
  }
  if {![llength $::lane_clocks]} {
    error "clock: no lane found at the top"
  }
}

# the lane's insertion delay at SS: the rising value of its clock pin's max_clock_tree_path
proc lane_insertion {} {
  set library [lindex $::env(MACRO_LIBS_SLOW) 0]
  set file [open $library]
  set text [read $file]
  close $file
  set at [string first max_clock_tree_path $text]
  if {$at < 0 || ![regexp -start $at {values\s*\(\s*"([^"]*)"} $text -> values]} {
    error "clock: $library has no max_clock_tree_path"
  }
  set numbers [regexp -all -inline {[-0-9.eE+]+} [string map {, " " \\ " "} $values]]
  set sum 0.0
  foreach number $numbers {
    set sum [expr {$sum + $number}]
  }
  # the view's time unit is the session's (ps)
  return [expr {$sum / [llength $numbers]}]
}

proc pin_of {iterm} {
  return [get_pins [escaped "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# mean clock arrival (max over the loaded corners, so SS) of the top's registers that a lane
# trades with directly
proc facing_arrival {inst} {
  set lane [get_cells [escaped [$inst getName]]]
  if {[llength $lane] != 1} {
    error "clock: the timer has no instance [$inst getName]"
  }
  set inputs [get_pins -of_objects $lane -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $lane -filter "direction == output"]
  set arrivals {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1 && [regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
      set clk [get_pins -of_objects $cell -filter "name == CLK"]
      dict set arrivals [get_full_name $cell] [get_property $clk arrival_max_rise]
    }
  }
  if {![dict size $arrivals]} {
    error "clock: no register faces [$inst getName]"
  }
  set values [dict values $arrivals]
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# The points where a lane may tap the tree: the inputs of the tree's buffers on nets fed
# from the root through buffers alone, each with its arrival and location. They are found
# once for every lane, since a tap adds only one buffer's load.
set ::taps {}
proc taps {root} {
  if {[llength $::taps]} {
    return $::taps
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![fed_from $net $root]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend ::taps [list $net [get_property [pin_of $iterm] arrival_max_rise] $x $y]
    }
  }
  puts "clock: [llength $::taps] buffer inputs of the tree may feed a lane"
  return $::taps
}

proc level_after_tree {} {
  set block [ord::get_db_block]
  set insertion [lane_insertion]
  puts [format "clock: lane insertion at SS from its view %.1f ps" $insertion]
  foreach lane_clock $::lane_clocks {
    lassign $lane_clock inst root
    lassign [facing_arrival $inst] facing count
    set target [expr {$facing - $insertion}]
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # the tap: the point of the tree whose arrival, with a repeater every 80 um on the way
    # to the pin, comes latest without passing the target less 10 ps. A repeater stage is
    # taken as 45 ps at SS: run top-08's chains measured about 43 ps for 80 um of wire with
    # a BUFx16f, and the 25 ps it assumed put every lane 40 to 130 ps after its target.
    set units [$block getDbUnitsPerMicron]
    set step [expr {80 * $units}]
    # Where no tap is early enough (a lane at the row's end), the earliest one is taken and
    # the lane arrives late by what is printed.
    set best ""
    set best_predicted 0
    set earliest ""
    set earliest_predicted 0
    foreach candidate [taps $root] {
      lassign $candidate net arrival dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      set predicted [expr {$arrival + 45 * (1 + double($distance) / $step)}]
      if {$predicted <= $target - 10 && ($best eq "" || $predicted > $best_predicted)} {
        set best [list $net $dx $dy]
        set best_predicted $predicted
      }
      if {$earliest eq "" || $predicted < $earliest_predicted} {
        set earliest [list $net $dx $dy]
        set earliest_predicted $predicted
      }
    }
    if {$best eq ""} {
      puts [format "clock: no tap early enough for %s (target %.1f ps); the earliest is predicted at %.1f" \
        [$inst getName] $target $earliest_predicted]
      set best $earliest
    }
    lassign $best tap tx ty

    # The connection made in the database leaves the estimate stale, which the buffer
    # insertion refuses (EST-0104).
    $iterm connect $tap
    estimate_parasitics -placement
    set lane_pin [pin_of $iterm]
    set name [string map {\\ "" . _ [ _ ] _} [$inst getName]]

    # repeaters from the tap along x, then y, to the pin; each insertion goes between the
    # last buffer and the pin
    set points {}
    set length [expr {abs($x - $tx) + abs($y - $ty)}]
    for {set at 0} {$at < $length} {incr at $step} {
      set along [expr {min($at, abs($x - $tx))}]
      set px [expr {$tx + ($x >= $tx ? $along : -$along)}]
      set rest [expr {$at - $along}]
      set py [expr {$ty + ($y >= $ty ? $rest : -$rest)}]
      lappend points [list $px $py BUFx16f_ASAP7_75t_L]
    }
    lappend points [list $x $y BUFx8_ASAP7_75t_L]
    set count_buffers 0
    set arrival 0
    while {1} {
      if {$count_buffers < [llength $points]} {
        lassign [lindex $points $count_buffers] px py cell
      } else {
        lassign [list $x $y BUFx4_ASAP7_75t_L] px py cell
      }
      insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $lane_pin]] \
        -load_pins $lane_pin -location [list [expr {double($px) / $units}] [expr {double($py) / $units}]] \
        -buffer_name clkdelay_${name}_$count_buffers -net_name clkdelay_${name}
      incr count_buffers
      foreach new [$block getNets] {
        if {[string match clkdelay_${name}* [$new getName]]} {
          $new setSigType CLOCK
        }
      }
      estimate_parasitics -placement
      if {$count_buffers < [llength $points]} {
        continue
      }
      set arrival [get_property $lane_pin arrival_max_rise]
      if {$arrival >= $target - 8 || $count_buffers >= 40} {
        break
      }
    }
    set best $tap
    puts [format "clock: %s/clk from %s through %d buffers at %.1f ps, target %.1f (%d facing registers at %.1f, insertion %.1f)" \
      [$inst getName] [$best getName] $count_buffers $arrival $target $count $facing $insertion]
  }
}

# Slew and capacitance are repaired again after the setup repair, since the top has no
# repair at global routing (flow/scripts/global_route.tcl). In run top-15 the tree's repairs
# left a 115 fF net from a long-wire buffer to an inverter on the merger's path, whose
# output slew read 709 ps and its delay 1,128 ps.
proc level_after_setup_repair {} {
  repair_design
  estimate_parasitics -placement
}
