# dcmp_top, scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift mode holds scan shift on and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.sdc]

# The tester samples the scan outputs of chains 0 to 3 within the 10 ns shift period and
# takes half of it, like the ring's budget.
set_output_delay {*}$core -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
