# Scan stitching by placement. The lane has four chains in vertical strips. At the top,
# chains 0 to 3 run from scan_in through the lanes as the RTL chains them, then through a
# lockup latch and the core registers in the spine. Chain 4 holds the ring_clk registers.
# SDFHx1 has only QN, so every chain inverts at each stage.
source flow/scripts/open.tcl
read_db $build/3_place_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# A chain must not end on a synchroniser's first stage.
set first_stage_pattern {*meta*}

proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order along one axis in bands, crossing each band the other way from the last one.
proc serpentine {insts axis descending band} {
  set other [expr {$axis eq "x" ? "y" : "x"}]
  set keyed {}
  foreach inst $insts {
    set position [centre $inst $axis]
    set step [expr {int(($descending ? -$position : $position) / $band)}]
    lappend keyed [list $step [centre $inst $other] $inst]
  }
  set order {}
  set bands {}
  foreach item $keyed {
    dict lappend bands [lindex $item 0] $item
  }
  set flip 0
  foreach step [lsort -integer [dict keys $bands]] {
    set members [lsort -real -index 1 [dict get $bands $step]]
    if {$flip} {
      set members [lreverse $members]
    }
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set flip [expr {!$flip}]
  }
  return $order
}

# Out along one half and back along the other, so a chain ends near where it starts.
proc u_order {insts axis outbound_descending band} {
  set other [expr {$axis eq "x" ? "y" : "x"}]
  set sorted [lsort -command [list apply {{other a b} {
    expr {[centre $a $other] - [centre $b $other]}}} $other] $insts]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  if {$axis eq "y"} {
    return [concat [serpentine $low y $outbound_descending $band] [serpentine $high y [expr {!$outbound_descending}] $band]]
  }
  return [concat [serpentine $high x $outbound_descending $band] [serpentine $low x [expr {!$outbound_descending}] $band]]
}

# equal shares of a list sorted along an axis
proc split_along {insts axis count} {
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[centre $a $axis] - [centre $b $axis]}}} $axis] $insts]
  set shares {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend shares [lrange $sorted $first $last]
  }
  return $shares
}

# the port or register pin that a clock pin's net comes from
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A net that no port or pin reads any more goes, with the cells that only drove it (the
# tie and the buffer that synthesis put between the tie and the port). Left in place, the
# old net keeps the port's name and the written netlist shows two drivers on the port.
proc release_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    release_dead $input
  }
}

# Wire one chain: from the net on scan_in through each element to scan_out. An element is
# a register, or a pair {scan_in pin, scan_out pin} of a lane, or a lockup latch.
set chain_report {}
proc stitch {index in_net elements out_bterm} {
  set previous $in_net
  set names {}
  foreach element $elements {
    lassign $element kind inst
    switch $kind {
      flop {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      lane {
        set pin_in [$inst findITerm "scan_in\[$index\]"]
        set old [$pin_in getNet]
        $pin_in disconnect
        $pin_in connect $previous
        if {$old ne "NULL"} {
          release_dead $old
        }
        set pin_out [$inst findITerm "scan_out\[$index\]"]
        set net [$pin_out getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $::block "[$inst getName]_scan_out_$index"]
          $pin_out connect $net
        }
        set previous $net
      }
      latch {
        [$inst findITerm D] connect $previous
        set net [odb::dbNet_create $::block "[$inst getName]_q"]
        [$inst findITerm Q] connect $net
        set previous $net
      }
    }
    lappend names [$inst getName]
  }

  # The port takes the last element's net.
  set old [$out_bterm getNet]
  $out_bterm connect $previous
  if {$old ne "NULL"} {
    release_dead $old
  }
  lappend ::chain_report [list $index [[lindex [$in_net getBTerms] 0] getName] $names [$out_bterm getName]]
}

proc scan_in_net {index} {
  return [[$::block findBTerm "scan_in\[$index\]"] getNet]
}

proc scan_out_port {index} {
  return [$::block findBTerm "scan_out\[$index\]"]
}

proc as_flops {insts} {
  set elements {}
  foreach inst $insts {
    lappend elements [list flop $inst]
  }
  return $elements
}

# End no chain on a synchroniser's first stage: swap it with the register before it.
proc guard_end {insts} {
  set last [lindex $insts end]
  if {[llength $insts] > 1 && [string match $::first_stage_pattern [$last getName]]} {
    set insts [lreplace $insts end-1 end $last [lindex $insts end-1]]
  }
  return $insts
}

# registers by clock source
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend registers [clock_source [$inst findITerm CLK]] $inst
  }
}
set band [expr {2.16 * $dbu}]

if {$level eq "dcmp_lane"} {
  if {[dict keys $registers] ne {clk}} {
    error "lane registers are clocked from [dict keys $registers], expected clk alone"
  }
  set index 0
  foreach strip [split_along [dict get $registers clk] x 4] {
    set ordered [guard_end [u_order $strip y 1 $band]]
    stitch $index [scan_in_net $index] [as_flops $ordered] [scan_out_port $index]
    incr index
  }
} else {
  foreach source [dict keys $registers] {
    if {$source ni {clk ring_clk}} {
      error "[llength [dict get $registers $source]] registers are clocked from '$source'"
    }
  }
  set lane_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcmp_lane"} {
      incr lane_count
    }
  }

  # The lanes keep the scan nets that the RTL gives them (scan_in into lane 0, each lane's
  # scan_out into the next), because equivalence checking compares every input of a lane
  # with the RTL and takes no declaration for a lane's pin. A chain leaves the lanes through
  # a lockup latch, since their flops are clocked up to 125 ps before the spine's (run
  # top-16). Between lanes, hold repair after the tree covers the shift paths.
  set index 0
  foreach share [split_along [dict get $registers clk] y 4] {
    set elements {}
    set net [scan_in_net $index]
    while {$net ne "NULL"} {
      set lane ""
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "dcmp_lane" && [[$iterm getMTerm] getName] eq "scan_in\[$index\]"} {
          set lane [$iterm getInst]
        }
      }
      if {$lane eq ""} {
        break
      }
      lappend elements [list lane $lane]
      set net [[$lane findITerm "scan_out\[$index\]"] getNet]
    }
    if {[llength $elements] != $lane_count} {
      error "chain $index passes [llength $elements] of $lane_count lanes from scan_in\[$index\] in the netlist"
    }

    set last [lindex $elements end 1]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_[$last getName]_$index"]
    [$latch findITerm CLK] connect [[$last findITerm clk] getNet]
    set box [$last getBBox]
    $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2 * $dbu}]
    $latch setPlacementStatus PLACED
    lappend elements [list latch $latch]

    # Spine registers from the east end, beside the last lane, and back, so that the chain
    # ends on a register by the east edge and scan_out meets the stream outputs' budget in
    # functional mode.
    set ordered [guard_end [u_order $share x 1 $band]]
    set elements [concat $elements [as_flops $ordered]]
    stitch $index [scan_in_net $index] $elements [scan_out_port $index]
    incr index
  }
  set ordered [guard_end [u_order [dict get $registers ring_clk] x 0 $band]]
  stitch 4 [scan_in_net 4] [as_flops $ordered] [scan_out_port 4]
}

# chain list for the shift simulation and the floorplan check
set file [open $build/scan_chains.txt w]
foreach chain $chain_report {
  lassign $chain index in names out
  puts $file "chain $index $in [llength $names] [join $names { }] $out"
  puts "scan: chain $index from $in to $out through [llength $names] elements"
}
close $file

write_db $build/3_2_scan.odb
