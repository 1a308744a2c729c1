# Detailed routing and antenna repair
source flow/scripts/open.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_level_sdc
set_level_layers
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# The level's routing layers come from set_level_layers. A level may cap the router's passes
# (ROUTE_END_ITER, 64 by default); the routed database then keeps the violations of its last
# pass, which 5_route_drc.rpt lists and the sign-off's drc judges.
set end_iter 64
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter $::env(ROUTE_END_ITER)
}
set route_arguments [list -output_drc $reports/5_route_drc.rpt -droute_end_iter $end_iter -verbose 1]
detailed_route {*}$route_arguments

# ASAP7's technology LEF has no antenna rules, so this normally finds nothing.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file $reports/5_route_antennas.rpt

if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area
write_db $build/5_route.odb
