# lpm_top: host configuration path and four placed lpm_slice partitions
kind = "block"
kit = "asap7"

# planned 30,000 cells of its own; the bar is twice that
cells = 60000

[limits]
# the 3% static drop per rail is shared equally with lpm_slice
ir_drop_pct = 1.5

[routing]
# signals up to M7, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each 256x64 macro counts as 3 mW, read every cycle (an estimate)
macro_mw = { fakeram_256x64 = 3.0 }

# lookup clock at 1.45 GHz
[[timing.clock]]
name = ["lookup_clk"]
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

# host port clock at 1.0 GHz, asynchronous to the lookup clock
[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = ["lookup_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["host_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# west edge: keys from the abutting parser
[[timing.port]]
name = ["key_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

# east edge: results to the next-hop block across a channel
[[timing.port]]
name = ["result_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.345]

# north edge: host stream
[[timing.port]]
name = ["host_rx_*", "host_tx_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# scan ports, timed in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# four lookups per cycle, less at most one cycle in 32 per slice
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.875

# the workload gives table writes nearly their whole share
[[goal]]
figure = "bench_table_write_share"
min = 0.028

# table writes in one slice at least 32 cycles apart in every run
[[goal]]
figure = "bench_min_write_spacing_cycles"
min = 32

# lookup latency at most 25 cycles, and the same in every run
[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 25

[[goal]]
figure = "lookup_latency_spread"
value = "bench_max_lookup_latency_cycles - bench_min_lookup_latency_cycles"
max = 0

# outline fixed at RTL freeze: 634.50 x 317.25 um, derived from the slice
# strip at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 201296
