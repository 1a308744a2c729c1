# dcmp_lane, functional mode (ps, fF)

create_clock -name clk -period 943 [get_ports clk]

# Functional mode holds scan shift and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.sdc]
