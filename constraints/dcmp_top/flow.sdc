# dcmp_top, for placement, tree and repair (ps, fF)
# Functional clocks with scan_en and test_mode left free, so that shift paths get hold repair too.

create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source [file join [file dirname [info script]] boundary.sdc]
