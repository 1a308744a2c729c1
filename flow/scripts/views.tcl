# Abstract LEF and one corner's Liberty of a routed level
source flow/scripts/open.tcl
read_db $build/6_final.odb
set corner [lindex $corners 0]

# Port drivers stay out of the views, or the clock port's driver would add to every arc.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_level_sdc
set_level_layers
read_spef -corner $corner $build/6_final.spef
set_propagated_clock [all_clocks]

file mkdir $build/views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
