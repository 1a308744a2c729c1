# dcmp_lane power grid: rails on M1 and M2, straps on M5 and M6, pins on M6 for the top's M7
source flow/scripts/open.tcl
read_db $build/2_2_scan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The banks' supply rails are M4 stripes across the macro: the lane's M5 straps cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
