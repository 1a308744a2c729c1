# dcmp_top, functional mode (ps, fF)

create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Functional mode holds scan shift and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.sdc]
