# dcmp_lane boundary, shared by every mode (ps, fF)

# clock margins
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Ports are driven and loaded like a spine register's. The timing views are written without
# the drivers, because write_timing_model would count the clock port's driver into every arc.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Every lane port meets a spine register across one leg of the spine. The worst leg is
# 450 um of repeated M4 (441 ps at SS), with about 60 ps from clock to output and 25 ps of
# setup at the far register, so 526 ps plus the 28 ps uncertainty lie outside the lane.
# We give the spine 60% of the period (566 ps at 943 ps) and keep 377 ps inside the lane,
# for at most 150 ps of logic behind each input and a flop behind each output.
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks clk] period]
set outside [expr {0.6 * $period}]
set core [at_mean_arrival clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} {
    lappend inputs $port
  }
}
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
