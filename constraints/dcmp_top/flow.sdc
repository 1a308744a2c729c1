# dcmp_top, for placement, tree and repair (ps, fF)
# Functional clocks with scan_en and test_mode left free, so that shift paths get hold repair too.

create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source [file join [file dirname [info script]] boundary.sdc]

# scan_en and test_mode are static in every sign-off mode. Here they get the whole period
# against the core clock, and every net a fanout limit, so that their trees are built by
# electrical repair and leave setup repair to the data paths.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_max_fanout 32 [current_design]
