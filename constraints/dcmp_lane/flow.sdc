# dcmp_lane, for placement, tree and repair (ps, fF)
# Functional clocks with scan_en and test_mode left free, so that shift paths get hold repair too.

create_clock -name clk -period 943 [get_ports clk]

source [file join [file dirname [info script]] boundary.sdc]

# scan_en and test_mode are static in every sign-off mode and held by the tester for many
# cycles around a change. Here they get four core cycles, which their trees across the die
# need (about 1 ns a millimetre at SS), so that setup repair stays with the data paths.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
