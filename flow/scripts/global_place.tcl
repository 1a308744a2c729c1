# Global placement, timing driven, with the checks that stop CI: every endpoint constrained,
# every macro legal and every supply pin on its net
source flow/scripts/open.tcl
read_db $build/2_3_pdn.odb
read_level_sdc
set_level_layers
foreach pattern $::dont_use_cells {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# At the top, timing-driven placement only weights nets and keeps none of its buffers, and
# the repair after placement buffers instead. Kept, they joined no region, were spread out
# of the resolver's and left detours of up to 300 um inside it (run top-12, -1,058 ps
# placed). Moved into the region, they left 14 times the global-route overflow of a
# placement without them (runs top-14 and top-13).
set keep_resize [expr {$level eq "dcmp_top" ? {-keep_resize_below_overflow 0} : {}}]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$keep_resize
global_connect
write_db $build/3_place_gpl.odb

# Endpoints. check_setup also lists endpoints that only a set_max_delay from an
# asynchronous input constrains, so each one it names must show no timed path either.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [utl::teeStringEnd]
if {[regexp -line {^.*(no clock|combinational loop|multiple clocks).*$} $report line]} {
  error "constraints: $line"
}
set unconstrained {}
set listing 0
foreach line [split $report "\n"] {
  if {[string match "*unconstrained endpoints*" $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    sta::redirect_string_begin
    report_checks -to $object -format end
    set paths [sta::redirect_string_end]
    if {![regexp {\((MET|VIOLATED)\)} $paths]} {
      lappend unconstrained $name
    }
  } else {
    set listing 0
  }
}
if {[llength $unconstrained]} {
  error "constraints: [llength $unconstrained] unconstrained endpoints, among them [lrange $unconstrained 0 4]"
}

# macros inside the core, on the manufacturing grid, apart from each other and fixed
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name at ($x, $y) is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 10} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies} {
  error "supply: $open_supplies pins off their nets"
}

report_worst_slack -max
report_tns
