# Slice layout settings

# Floorplan
# The strip is 208 rows of 0.27 um, 56.16 um, so that a 42 um macro flush
# with the north edge stands on the M4 track grid (14.16 um = 295 x 0.048 um).
# The width gives 62% starting utilization with macros from the trial
# synthesis at RANGE_COUNT 64: (2,598 um2 of cells, 218 um2 of taps and
# 14,045 um2 of 20 macros) / (0.62 x 56.16 um) = 484.3 um, rounded up to
# 8,970 sites of 0.054 um.
set floorplan(height) 56.16
set floorplan(width) 484.38

# Macro rows
# A pair of mirrored macros faces one pin channel between them. Pairs of
# one level stand back to back, and the gaps between levels take the logic.
set floorplan(channel) 8.0
set floorplan(macro_grid) 0.432
set floorplan(macro_halo) 1.0

# Logic regions, west to east, found by instance name
set floorplan(index_pattern) {u_index.*}
set floorplan(result_pattern) {u_result*}
set floorplan(level_pattern) {u_level%d.*}

# Pins
set floorplan(side_layer) M4
set floorplan(north_layer) M5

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
