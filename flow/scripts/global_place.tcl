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

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The buffers that timing-driven placement adds inside a region's module join no group, so
# placement spread the resolver's up to 350 um out of its region and left detours through
# them (run top-12, -1,058 ps placed). Each joins its module's group here, moved to the
# nearest point inside the region, and legal placement puts it among the module's cells.
# A region's group is named after the module instance that it holds.
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set prefix "[$group getName]/*"
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match $prefix [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
    $group addInst $inst
  }
  puts "region [$region getName]: $moved placement buffers moved into it"
}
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
