# lpm_slice: one lookup slice, hardened once and placed four times
kind = "block"
kit = "asap7"

# planned 70,000 cells; the bar is twice that
cells = 140000

[limits]
# the 3% static drop per rail is shared equally with lpm_top
ir_drop_pct = 1.5

[routing]
# partitions route and carry their supplies on M1 to M5
top_layer = "M5"
top_supply_layer = "M5"

[power]
# each 256x64 macro counts as 3 mW, read every cycle (an estimate)
macro_mw = { fakeram_256x64 = 3.0 }

# lookup clock at 1.45 GHz
[[timing.clock]]
name = ["lookup_clk"]
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

# scan shift at 200 MHz
[[timing.clock]]
name = ["lookup_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# at most 80,000 cells in each slice as placed
[[goal]]
figure = "placed_cells"
max = 80000

# outline fixed at RTL freeze: 54.00 x 525.20 um at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28361
