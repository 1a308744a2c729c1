# dcmp_top power grid: an M8 and M9 mesh over the die, M7 straps down to the lanes' M6 pins,
# and rails with M5 and M6 straps in the spine
source flow/scripts/open.tcl
read_db $build/2_2_scan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps as in the lanes. M7 runs north-south over the whole die, and M8
# and M9 carry only this mesh, with block pins on M9 for the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The deck wants V6 and V8 cuts further apart than pdngen's default arrays.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 pins meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dcmp_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
