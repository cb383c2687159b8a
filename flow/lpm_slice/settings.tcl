# Slice layout settings

# Floorplan
# The strip is 54.00 um tall, 200 rows of 0.27 um, so that 12 um of rows run
# under the 42 um macros (250 M4 tracks) for the wires along the strip. On
# 47.52 um, with 5.52 um of rows, the global route overflowed by 52,271
# tracks. 54.00 um is also a height at which a macro flush with the north
# edge stands on the M4 track grid. At the floorplan a slice holds
# A = 17,582 um2: 14,045 um2 of 20 macros, 3,387 um2 of cells at
# RANGE_COUNT 80 (the macro clock gates included) and 151 um2 of taps. At
# 62% starting utilization the strip is A / (0.62 x 54.00 um) = 525.16 um
# wide. The die is 525.20 um wide, the outline fixed at RTL freeze, and its
# rows hold 9,725 sites of 0.054 um. A die of 9,726 whole sites (525.204 um)
# exceeds the outline's area limit of 28,361 um2 by 0.016 um2.
set floorplan(height) 54.00
set floorplan(width) 525.20

# Macro rows
# A pair of mirrored macros faces one pin channel between them. Pairs of
# one level stand back to back, and the gaps between levels take the logic.
set floorplan(channel) 8.0
set floorplan(channel_density) 50
set floorplan(macro_grid) 0.432
set floorplan(macro_halo) 1.0

# Levels' macro rows stand about 1 um apart, back to back like the pairs
# inside a level, since their outer edges hold no pins. With 4 um gaps the
# placer stacked a word copy in each, and the index, which gets the width
# that the levels leave, spilled under level 1's macros.
set floorplan(level_gap) 1.0
set floorplan(row_min_width) 4.0
set floorplan(macro_gate_cell) ICGx4_ASAP7_75t_L

# Rows under the macro rows
# The placer may fill them to this density in percent, so that the wires
# along the strip keep their tracks there. With the word copies beside their
# levels, 30% left the global route 32 tracks of overflow, against 549 at
# 45%, while the level logic moved into the pin channels.
set floorplan(under_macro_density) 30

# Logic regions, west to east, found by instance name
set floorplan(index_pattern) {u_index.*}
set floorplan(result_pattern) {u_result*}
set floorplan(level_pattern) {u_level%d.*}
set floorplan(copy_pattern) {u_copy_%d.*}

# Word bus launch
set floorplan(launch_pattern) {word_bus_*}
set floorplan(launch_width) 12.0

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

# Spare cells
# A group holds two scan registers and the gate classes that the Ping ECO
# used most, tied low by one tie cell: 12 cells in 6.2 um of row. Groups
# cover the free rows at the reach less the legalize margin.
set spares(cells) {SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 OA222x2_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1}
set spares(tie_cell) TIELOx1_ASAP7_75t_L
set spares(reach) 40
set spares(legalize_margin) 5
set spares(sample_step) 2
set spares(max_share) 2.0

# Clock tree
# The tree is estimated on M5, which has 19 ohm/um against the platform's
# 51 for clock wires. A macro's gate joins the tree where the macro clock
# arrives 30 ps before the registers', which covers most of the 50 ps of
# hold at the macro inputs. The gate's own delay starts at a guess of 60 ps
# and is then measured. Hold repair here keeps 2 ps in hand, because the
# global route and the ECO repair again on better wires with their own
# margins.
set cts(wire_layer) M5
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx12f_ASAP7_75t_L}
set cts(max_skew) 25
set cts(buffer_distance) 100

# Leaf clusters of up to 40 registers within 60 um took the tree from 14 to
# 17 buffers deep to 12 to 15, and its mean insertion at the slow corner
# from 403 to 379 ps. Before repair, fast-corner hold misses on register
# data inputs fell from 484 to 29 and on scan hops from 1,206 to 725.
set cts(cluster_size) 40
set cts(cluster_diameter) 60
set cts(late_gates) {u_index.shadow*}
set cts(late_gate_reference) {u_index.u_boundary_gate.u_icg u_index.u_root_gate.u_icg}
set cts(late_gate_reach) 80

# The shadow registers launch 8 to 12 ps after the active registers'
# mean arrival, by the tree's estimate at the slow corner, which came to
# about 10 to 18 ps on the routed wires at the fast corner in scratch builds
# of release 1.3 (aims of 6 and 12 ps). With no lag they launched 2.9 ps
# after the capture on average and the commit copy took 1,970 hold cells.
set cts(late_gate_lag) {8 12}
set cts(macro_clock) lookup_clk
set cts(macro_gate_delay) 60
set cts(macro_early) 30
set cts(macro_reach) 80
set cts(hold_margin) 2
set cts(hold_buffer_percent) 60
