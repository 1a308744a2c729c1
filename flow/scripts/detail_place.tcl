# Port buffers, electrical repair, setup repair and legal placement
source flow/scripts/open.tcl
read_db $build/3_2_scan.odb
read_level_sdc
set_level_layers
foreach pattern $::dont_use_cells {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
estimate_parasitics -placement

# a buffer at every switching port
buffer_ports -inputs -outputs
repair_design

# Setup repair from the placed parasitics. Hold waits for the clock tree.
repair_timing -setup -setup_margin 0 -skip_last_gasp -max_passes 10

# Buffers from repair join no group, and the legalizer keeps them out of a region, so one
# that landed inside a region joins that region's group.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    set members [llength [$group getInsts]]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
    puts "region [$region getName]: [expr {[llength [$group getInsts]] - $members}] repair cells joined [$group getName]"
  }
}

# Repair can put a buffer over a hardened block, up to half its height from a row.
detailed_placement -max_displacement {2000 300}
optimize_mirroring

# check_placement stops with a vector range error on a database that holds a region, so
# the regions go once their cells are legal.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
check_placement -verbose
global_connect

estimate_parasitics -placement

# reports
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/3_place_hold.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# share of SLVT among the logic cells, taps and fill aside
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "cells by Vt: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]

write_db $build/3_place.odb
