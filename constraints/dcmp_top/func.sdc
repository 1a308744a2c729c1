# dcmp_top, functional mode (ps, fF)

create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Functional mode holds scan shift and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.sdc]

# Scan outputs of chains 0 to 3 leave a register by the east edge and carry that register's
# functional value. They get the stream outputs' budget, like every other output here.
set_output_delay {*}$core -max 425 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
