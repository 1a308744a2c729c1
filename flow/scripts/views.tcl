# Abstract LEF and one corner's Liberty of a routed level
source flow/scripts/open.tcl
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
read_db $build/$stage.odb
set corner [lindex $corners 0]

# Port drivers stay out of the views, or the clock port's driver would add to every arc.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_level_sdc
set_level_layers
# A top that starts before the lane is routed reads views with estimated wires: from the
# global routes when the stage has them (routed again here, with the stage's settings, since
# the database keeps no routes), else from placement.
if {$stage eq "6_final"} {
  read_spef -corner $corner $build/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  set_wire_rc -clock -layer M5
  set kind [expr {$level eq "dcmp_lane" ? "partition" : "top"}]
  set_global_routing_layer_adjustment [join $::signal_layers($kind) -] 0.25
  pin_access
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  # clock wires as the tree was built: on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $dir
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $dir/${level}_$corner.lib
