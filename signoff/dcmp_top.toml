# dcmp_top: the decompression engine, with its lanes as hardened blocks
include = "signoff/dcmp_top.limits.toml"
design = "designs/dcmp_top.json"

[files]
synth = "build/flow/dcmp_top/1_synth.v"
odb = "build/flow/dcmp_top/6_final.odb"
gds = "build/flow/dcmp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_top/shift.sdc"]

# In shift mode the tester samples the scan outputs within the 10 ns shift period and
# takes half of it. In functional mode they keep the stream outputs' budget below.
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Drivers and loads of every port. The stream and ring budgets of functional mode are the
# specification's; every other port and mode keeps at least the stream budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dcmp_lane"
lef = "build/flow/dcmp_lane/views/dcmp_lane.lef"
gds = "build/flow/dcmp_lane/6_final.gds"
lib = { slow = "build/flow/dcmp_lane/views/dcmp_lane_slow.lib", typical = "build/flow/dcmp_lane/views/dcmp_lane_typical.lib", fast = "build/flow/dcmp_lane/views/dcmp_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the spine's part of each chain and its lockup latch are made in layout (flow/scripts/scan_swap.tcl and scan_stitch.tcl); the lanes' scan pins keep the RTL's chain from scan_in through lane 0 to the last lane"

# Lockup latches behind the last lane of each chain, made in layout
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch behind the last lane's scan_out in each of chains 0 to 3 holds the shifted bit for half a period, against the clock skew between the lanes and the spine: flow/scripts/scan_stitch.tcl"

[[allow]]
what = "unread_input"
names = ["fs_tuser[57]", "fs_tuser[58]", "fs_tuser[59]", "fs_tuser[60]", "fs_tuser[61]", "fs_tuser[62]", "fs_tuser[63]"]
reason = "bits 63 to 57 of the segment descriptor are reserved and sent as zero (interface, segment descriptor)"

# Ring clock and core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_reg", "u_ring.acknowledge_reg"]
reason = "the ring node's request toggle into the core and the core's acknowledge toggle back, two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame_header[*]_reg", "u_ring.frame_data[*]_reg"]
reason = "the frame the ring node holds until the core acknowledges it; the core loads configuration and counters from it only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_data[*]_reg"]
reason = "read data the core holds until the ring node takes it behind the synchronised acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta_reg", "u_ring.u_core_reset_sync.meta_reg"]
reason = "core reset, asserted asynchronously and released through its synchronisers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.meta_reg"]
reason = "ring reset, asserted asynchronously and released through its synchroniser"

# Runs beyond the twelve of the acceptance bench: each reset of minimum length in
# mid-traffic with an access at the first chance after it, a reset in each cycle of a
# register write between the clocks, the minimum-length runs from a random start state,
# the third review's rows, and the regressions on output order and rate, descriptor
# checks, error chains, head copies in a continuation and a full resolver op queue.
[[extra_bench]]
top = "dcmp_tb"
files = ["tb/dcmp_tb_fetch.sv", "tb/dcmp_tb_filter.sv", "tb/dcmp_tb_ring.sv", "tb/dcmp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_edges", "+test=reset_transfer", "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11", "+test=review3",
            "+test=review3_limits", "+test=first_packet_hold", "+test=short_segment_flag", "+test=inplace_head",
            "+test=output_stall_order", "+test=drain_rate", "+test=error_chain", "+test=continuation_head_copy",
            "+test=op_queue_full"]
