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
# A top that starts before the lane is routed reads views with estimated wires.
if {$stage eq "6_final"} {
  read_spef -corner $corner $build/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

file mkdir $build/views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
