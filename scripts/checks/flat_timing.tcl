# Timing of dcmp_top in one mode at SS and FF: flat, with every lane as its netlist and its
# own parasitics, or as the top sees itself, with the lanes' Liberty views
source $::env(FLOW_SETUP)
set view $::env(CHECK_VIEW)
set mode $::env(CHECK_MODE)
set dir $::env(CHECK_DIR)
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "timing"}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {slow fast}}]

proc need {path} {
  if {![file readable $path]} {
    puts "FLAT MISSING $path"
    exit 1
  }
  return $path
}

define_corners {*}$corners
foreach corner $corners {
  foreach library $::cell_libs($corner) {
    read_liberty -corner $corner [need $library]
  }
  read_liberty -corner $corner [need $::platform_dir/lib/NLDM/fakeram_256x128.lib]
  if {$view eq "top"} {
    read_liberty -corner $corner [need $::env(CHECK_LANE_VIEWS)/dcmp_lane_$corner.lib]
  }
}

if {$view eq "flat"} {
  read_verilog [need $dir/dcmp_lane/dcmp_lane.v]
}
read_verilog [need $dir/dcmp_top/dcmp_top.v]
link_design dcmp_top

# parasitics: the top's, and each lane's under its instance
set lanes [get_cells -quiet -filter "ref_name == dcmp_lane" *]
if {![llength $lanes]} {
  puts "FLAT MISSING lane instances in $dir/dcmp_top/dcmp_top.v"
  exit 1
}
# One read of each SPEF serves both corners. With -corner, each read_spef replaced the
# corner's previous one, so the lanes were timed without their wires (run top-18). The lanes'
# SPEFs go first: read after the top's, they dropped its wires (run top-13).
if {$view eq "flat"} {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] [need $dir/dcmp_lane/dcmp_lane.spef]
  }
}
read_spef [need $dir/dcmp_top/dcmp_top.spef]

# Every corner must see the top's wires on its clock input, and in the flat view each
# lane's wires on the lane's own clock net.
proc wire_capacitance {corner net} {
  sta::redirect_string_begin
  report_net -corner $corner -digits 3 $net
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    return 0.0
  }
  return $wire
}
foreach corner $corners {
  if {[wire_capacitance $corner clk] <= 0.0} {
    puts "FLAT MISSING parasitics of the top at $corner"
    exit 1
  }
  if {$view eq "flat"} {
    foreach lane $lanes {
      set net [get_nets -quiet [get_full_name $lane]/clk]
      if {![llength $net] || [wire_capacitance $corner [get_full_name $net]] <= 0.0} {
        puts "FLAT MISSING parasitics of [get_full_name $lane] at $corner"
        exit 1
      }
    }
  }
}

set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc [need constraints/dcmp_top/$mode.sdc]

# The lane's constraints give the SRAM's typical-only view 10% instead of 5%, and in the flat
# view its instances sit under the top's constraints, which do not name it.
if {$view eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# Clock arrival at the registers on each side of every lane boundary, at one corner without
# derates: the lane's flops behind its pins against the spine registers that face them.
if {$part eq "clock"} {
  set corner [lindex $corners 0]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_propagated_clock [all_clocks]
  proc clock_pins {pins} {
    set found {}
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1 && [regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
        dict set found [get_full_name $cell] [get_pins -of_objects $cell -filter "name == CLK"]
      }
    }
    return $found
  }
  foreach lane $lanes {
    set prefix "[get_full_name $lane]/"
    set inputs [get_pins -of_objects $lane -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $lane -filter "direction == output"]
    set near [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
    set far [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
    set sides {}
    foreach {side pins} [list top $near lane $far] {
      set arrivals {}
      dict for {name pin} [clock_pins $pins] {
        set inside [string equal -length [string length $prefix] $prefix $name]
        if {$inside == ($side eq "lane")} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
      if {![llength $arrivals]} {
        puts "FLAT MISSING $side registers at [get_full_name $lane]"
        exit 1
      }
      dict set sides $side [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
    }
    lassign [dict get $sides lane] lane_mean lane_count
    lassign [dict get $sides top] top_mean top_count
    puts [format "FLATCLOCK %s %s %.1f %d %.1f %d" $corner [get_full_name $lane] $lane_mean $lane_count $top_mean $top_count]
  }
  exit 0
}

# worst of all paths, and of the paths that cross a lane's boundary
set boundary [get_pins -of_objects $lanes -filter "name != clk"]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -corner $corner -$side]
    set total [sta::total_negative_slack -corner $corner -$side]
    set crossing [find_timing_paths -path_delay $side -corner $corner -through $boundary -group_path_count 1]
    set across [expr {[llength $crossing] ? [format %.1f [sta::time_sta_ui [[lindex $crossing 0] slack]]] : "none"}]
    puts [format "FLAT %s %s %s %s %.1f %.1f %s %d" $view $mode $corner $check $worst $total $across [llength $lanes]]
    report_checks -path_delay $side -corner $corner -group_path_count 5 -digits 1 \
      > $dir/report_${view}_${mode}_${corner}_$check.txt
    report_checks -path_delay $side -corner $corner -through $boundary -group_path_count 5 -digits 1 \
      > $dir/report_${view}_${mode}_${corner}_${check}_across.txt
  }
}
