# dcmp_top, for placement, tree and repair (ps, fF)
# Functional clocks with scan_en and test_mode left free, so that shift paths get hold repair too.

create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source [file join [file dirname [info script]] boundary.sdc]

# scan_en and test_mode are static in every sign-off mode and change only in test, where
# the clock runs at the 10 ns shift period. Ten core cycles (9.43 ns) keep their trees
# within one shift period, and leave setup repair to the data paths.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

# scan outputs as in functional mode
set_output_delay {*}$core -max 425 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
