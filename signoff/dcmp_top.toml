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

# Chains 0 to 3 end on a lockup latch, which leaves their outputs half a period.
[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.0]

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
reason = "scan flops, chains and the lockup latches behind the lanes are made in layout: flow/scripts/scan_swap.tcl and scan_stitch.tcl"
