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
detailed_placement
optimize_mirroring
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
