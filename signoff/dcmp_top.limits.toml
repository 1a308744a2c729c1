# dcmp_top: the decompression engine with its lanes as hardened partitions
kind = "block"
kit = "asap7"
# Ceiling on the top's own synthesized cells: twice the planned size. The plan estimated
# 14,000; synthesis at the RTL freeze with LANES = 6 measured 56,359, so the planned size is
# corrected to about 56,000 and the ceiling follows.
cells = 112000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "sf_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "rg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_lane_bytes_per_cycle"
min = 3.0

# Outline declared with the RTL freeze: six lanes at a 170.640 um pitch with 11.664 um
# channels under a 64 um spine, 1,037.664 x 190.080 um. Revised only when a reviewed
# architecture change moves the lane's outline or the spine.
[[goal]]
figure = "die_area_um2"
max = 197240
