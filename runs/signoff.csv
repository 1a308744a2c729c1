name,figure,value
dcmp_lane,bench_continuations,0
dcmp_lane,bench_cycles,55550
dcmp_lane,bench_eight_streams_continuations,0
dcmp_lane,bench_eight_streams_lane_bytes_per_cycle,1.199
dcmp_lane,bench_lane_bytes_per_cycle,1.172
dcmp_lane,bench_lane_stall_cycles,87418
dcmp_lane,bench_resolver_bytes_per_segment,1155.8
dcmp_lane,bench_resolver_case_bytes_per_segment,2178.8
dcmp_lane,bench_resolver_case_stall_cycles,9155
dcmp_lane,bench_staged_fraction,0.694
dcmp_lane,cell_area_um2,7553.56
dcmp_lane,core_area_um2,18291
dcmp_lane,die_area_um2,19229.7
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,4
dcmp_lane,hold_slack_ns,0.002442
dcmp_lane,period_ns,0.943
dcmp_lane,power_mw,19.9198
dcmp_lane,setup_slack_ns,0.001878
dcmp_lane,synth_cells,47455
dcmp_lane,timed_endpoints,27580
dcmp_lane,wire_length_um,401337
dcmp_top,bench_continuations,0
dcmp_top,bench_cycles,92255
dcmp_top,bench_eight_streams_continuations,1
dcmp_top,bench_eight_streams_lane_bytes_per_cycle,0.785
dcmp_top,bench_lane_bytes_per_cycle,0.705
dcmp_top,bench_lane_stall_cycles,154080
dcmp_top,bench_resolver_bytes_per_segment,1291.4
dcmp_top,bench_resolver_case_bytes_per_segment,2186
dcmp_top,bench_resolver_case_stall_cycles,13517
dcmp_top,bench_staged_fraction,0.694
dcmp_top,cell_area_um2,12466.1
dcmp_top,core_area_um2,192355
dcmp_top,die_area_um2,197239
dcmp_top,excepted_endpoints,1322
dcmp_top,exceptions,12
dcmp_top,hold_slack_ns,-0.064983
dcmp_top,max_delays_ns,8.254
dcmp_top,period_ns,0.943
dcmp_top,power_mw,23.4914
dcmp_top,setup_slack_ns,-1.09462
dcmp_top,synth_cells,56353
dcmp_top,timed_endpoints,58080
dcmp_top,wire_length_um,1.78287e+06
