# dcmp_top: the decompression engine with its lanes as hardened partitions
kind = "block"
kit = "asap7"
cells = 28000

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
