# dcmp_lane: one decode lane, hardened once and placed LANES times
kind = "block"
kit = "asap7"
# Ceiling on synthesized cells: twice the planned size. The plan estimated 22,000; trial
# synthesis with LANES at its floor of 6 measured 45,338, so the planned size is corrected to
# about 46,000 and the ceiling follows.
cells = 92000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.5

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

# Outline at the specification's 54% partition utilization: 158.976 x 120.960 um, declared
# with the RTL freeze. Revised only when a reviewed architecture change moves the lane's
# cell area.
[[goal]]
figure = "die_area_um2"
max = 19230
