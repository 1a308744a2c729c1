# dcmp_top, scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift mode holds scan shift on and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.sdc]
