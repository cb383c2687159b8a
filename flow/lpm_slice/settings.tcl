# Slice layout settings

# Floorplan
# The strip and the top's die are solved together. At the floorplan a slice
# holds A = 17,269 um2: 14,045 um2 of 20 macros, 3,007 um2 of cells at
# RANGE_COUNT 80 and 217 um2 of taps. At 62% starting utilization a strip of
# height h is w = A / (0.62 h) wide. The top is a 2:1 die, w + 10 um wide
# (two 5 um margins) and 56 + 10 + 4h + 30 + 5 um tall (band, first channel,
# four strips, three channels and the south margin), so (w + 10) / 2 =
# 101 + 4h. Together these give 8h^2 + 192h = A / 0.62, so h = 48.21 um and
# w = 577.7 um.
# The height is snapped down to 176 rows of 0.27 um, 47.52 um, so that a
# 42 um macro flush with the north edge stands on the M4 track grid
# (5.52 um = 115 x 0.048 um). Only every eighth row count does so, and the
# next one, 49.68 um, would leave the band under 56 um. The width is then
# A / (0.62 x 47.52 um) = 586.15 um, rounded up to 10,855 sites of 0.054 um.
# The top's die becomes 596.70 x 298.35 um, and its band 63.27 um.
set floorplan(height) 47.52
set floorplan(width) 586.17

# Macro rows
# A pair of mirrored macros faces one pin channel between them. Pairs of
# one level stand back to back, and the gaps between levels take the logic.
set floorplan(channel) 8.0
set floorplan(macro_grid) 0.432
set floorplan(macro_halo) 1.0
set floorplan(macro_gate_cell) ICGx4_ASAP7_75t_L

# Rows under the macro rows
# The placer may fill them to this density in percent, so that the wires
# along the strip keep some of their tracks there. On the 47.52 um strip a
# limit of 40% pushed the logic into the index and doubled the overflow of
# the global route, while 70% left it about where it was without a limit.
set floorplan(under_macro_density) 70

# Logic regions, west to east, found by instance name
set floorplan(index_pattern) {u_index.*}
set floorplan(result_pattern) {u_result*}
set floorplan(level_pattern) {u_level%d.*}

# Pins
# North pins stand four M5 tracks apart, which gives the top three M7
# tracks for each via stack, and are 0.4 um long, so that a via dropped on
# one stays inside it.
set floorplan(side_layer) M4
set floorplan(north_layer) M5
set floorplan(north_pin_tracks) 4
set floorplan(north_pin_length) 0.4

# Taps
set floorplan(tap_distance) 25

# Power grid
# Supply straps on M5 carry the slice's supply pins, which the top reaches
# with via stacks from its M8 and M9 mesh.
set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
set pdn(strap_layer) M5
set pdn(strap_width) 0.12
set pdn(strap_spacing) 0.072
set pdn(strap_pitch) 2.976
set pdn(strap_offset) 1.5

# Routing layers
set route(signal_layers) M2-M5
set route(clock_layers) M4-M5

# Scan
set scan(chains) 16
set scan(clock_chains) {lookup_clk 16}
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(and_cell) AND2x2_ASAP7_75t_L
set scan(enable_buffer) BUFx4_ASAP7_75t_L
set scan(enable_fanout) 24
set scan(column_width) 10.0
set scan(sync_first_stage) {*.stage1*}

# Placement
set place(density) 0.70
set place(setup_margin) 0
set place(read_stage_levels) {1 2 3 4 5 6}

# Clock tree
# The tree is estimated on M5, which has 19 ohm/um against the platform's
# 51 for clock wires. A macro's gate joins the tree where the macro clock
# arrives 30 ps before the registers', which covers most of the 50 ps of
# hold at the macro inputs. The gate's own delay starts at a guess of 60 ps
# and is then measured. Hold repair may add buffers up to 60% of the cells,
# because the tree's derates leave thousands of ends between registers, most
# of them scan hops, a few picoseconds short of hold.
set cts(wire_layer) M5
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx12f_ASAP7_75t_L}
set cts(max_skew) 25
set cts(buffer_distance) 100
set cts(macro_clock) lookup_clk
set cts(macro_gate_delay) 60
set cts(macro_early) 30
set cts(macro_reach) 80
set cts(hold_margin) 5
set cts(hold_buffer_percent) 60
