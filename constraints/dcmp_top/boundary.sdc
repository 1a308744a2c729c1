# dcmp_top boundary, shared by every mode (ps, fF)

# clock margins
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# fetch and filter streams
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set stream_inputs [get_ports {fs_tvalid fs_tdata* fs_tkeep* fs_tlast fs_tid* fs_tuser* sf_tready}]
set stream_outputs [get_ports {fs_tready sf_tvalid sf_tdata* sf_tkeep* sf_tlast sf_tid* sf_tuser*}]
set_input_delay {*}$core -max 380 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 425 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports {rg_in* rg_in_vld}]
set_input_delay {*}$ring -min 0 [get_ports {rg_in* rg_in_vld}]
set_output_delay {*}$ring -max 5000 [get_ports {rg_out* rg_out_vld}]
set_output_delay {*}$ring -min 0 [get_ports {rg_out* rg_out_vld}]

# Scan chains 0 to 3 shift on clk and chain 4 on ring_clk. Their inputs get the stream
# budget against clk and the ring budget against ring_clk. The outputs of chains 0 to 3
# are set by mode (func.sdc, shift.sdc).
set_input_delay {*}$core -max 380 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# Ring and core registers meet only through dcmp_sync handshakes. Each crossing is bounded to
# one core period, so that held data has settled before the synchronised request that
# qualifies it arrives, and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets assert asynchronously and are released through their own synchronisers. The
# pins are bounded like a crossing and have no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Each reset pin also holds its domain's outputs low through a gate. Those paths get the
# same period on the chip, so their bound adds the port's output delay, which the timer
# takes off again.
set_max_delay [expr {943 + 425}] -ignore_clock_latency -from [get_ports rst_n] -to $stream_outputs
set_max_delay [expr {943 + 5000}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports {rg_out* rg_out_vld}]
