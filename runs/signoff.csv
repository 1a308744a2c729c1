name,figure,value
dcmp_lane,bench_continuations,0
dcmp_lane,bench_cycles,86277
dcmp_lane,bench_lane_bytes_per_cycle,0.754
dcmp_lane,bench_lane_stall_cycles,126242
dcmp_lane,bench_resolver_bytes_per_segment,1235.9
dcmp_lane,bench_staged_fraction,0.694
dcmp_lane,cell_area_um2,7087.78
dcmp_lane,core_area_um2,18071.7
dcmp_lane,die_area_um2,19006.3
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,4
dcmp_lane,hold_slack_ns,-0.000422
dcmp_lane,period_ns,0.943
dcmp_lane,power_mw,16.4273
dcmp_lane,setup_slack_ns,-0.078393
dcmp_lane,synth_cells,46207
dcmp_lane,timed_endpoints,26000
dcmp_lane,wire_length_um,365542
