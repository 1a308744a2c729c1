# dcmp_lane: one decode lane, hardened once and placed at every lane position of the top
include = "signoff/dcmp_lane.limits.toml"
design = "designs/dcmp_lane.json"

[files]
synth = "build/flow/dcmp_lane/1_synth.v"
odb = "build/flow/dcmp_lane/6_final.odb"
gds = "build/flow/dcmp_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_lane/shift.sdc"]

# Every lane port meets a spine register, which takes 60% of the period.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made in layout: flow/scripts/scan_swap.tcl and scan_stitch.tcl"

# The lane's own bench drives the resolver port back to back, as the lane's port contract
# allows, where the top sends on a copy of the ready a cycle old. The third run resets the
# lane for two cycles in mid-segment, which the top never does. The fourth decodes the
# workload's streams in one lane. The next two keep the banks' resolver port busy with writes
# that enable no byte, so the decoder's line writes wait and its window fills. The last two
# decode every segment as a continuation with the head fill held back 300 cycles, so that a
# copy reading the head before its fill would see the predecessor's bytes.
[[extra_bench]]
top = "lane_tb"
files = ["tb/lane/lane_tb.sv"]
plusargs = ["+case=tests/cases/resolver", "+case=tests/cases/review", "+case=tests/cases/resolver +short_reset=2",
            "+case=tests/cases/workload", "+case=tests/cases/resolver +fillers=60", "+case=tests/cases/review +fillers=60",
            "+case=tests/cases/eight_streams +continue=1 +delay=300", "+case=tests/cases/continued_head_copies +continue=1 +delay=300"]
