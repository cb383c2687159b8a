# Top layout settings

# Partition
# The hardened slice is read like a macro, by the views that the session
# finds for it.
set partition(master) lpm_slice

# Floorplan
# The die is the four strips with their channels, the north band and the
# margins, made 2:1. The strips are too tall for a 2:1 die of their own
# width, so the die is as tall as the stack and the band need, and the width
# that 2:1 then adds lies west of the strips, which stand 5 um from the east
# edge.
set floorplan(band_height) 56.0
set floorplan(channel) 10.0
set floorplan(side_margin) 5.0
set floorplan(south_margin) 5.0
set floorplan(aspect) 2.0

# Partitions stand on the top's track grid, so that their M4 and M5 pins meet
# its tracks. The x grid of 0.432 um is also a whole number of sites.
set floorplan(partition_grid_x) 0.432
set floorplan(partition_grid_y) 0.048

# Keep-out for the voltage and temperature monitor
# Rows stop 1 um short of it, so that the rails of the rows beside it stay
# clear of its edge.
set floorplan(keepout_size) 35.0
set floorplan(keepout_east_offset) 80.0
set floorplan(keepout_inset) 10.0
set floorplan(keepout_layers) {M1 M2 M3 M4 M5}
set floorplan(keepout_row_margin) 1.0

# Channel repeaters
# Partition inputs that the band drives, south input ports that reach the
# band, and the band's south outputs are repeated once in every channel that
# they cross.
set floorplan(channel_buffer) BUFx12f_ASAP7_75t_L
set floorplan(channel_inputs) {upd_* rst_n}
set floorplan(south_inputs) {{scan_in\[16\]} {scan_in\[17\]} lookup_rst_n}
set floorplan(south_outputs) {scan_out*}

# Staging macros
set floorplan(staging_channel) 8.0
set floorplan(macro_halo) 1.0
set floorplan(macro_gate_cell) ICGx4_ASAP7_75t_L

# Pins
# Key and result pins stand level with the partition pins they feed. Host pins
# share the north edge between the staging macros and the keep-out.
set floorplan(west_layer) M4
set floorplan(north_layer) M5
set floorplan(clock_layer) M7
set floorplan(pin_gap) 10.0
set floorplan(scan_span) 60.0

# Taps
set floorplan(tap_distance) 25

# Power grid
# M5 straps serve the band and the channels. The M8 and M9 mesh covers the die
# and reaches the partitions' M5 straps through via stacks.
set pdn(rail_width) 0.018
set pdn(strap_layer) M5
set pdn(strap_width) 0.12

# The band's M5 straps stand 7.2 um apart. At 10.8 um, with each staging
# macro at 3.31 mW (3 mW read every cycle at 1.45 GHz, scaled to 1.6 GHz),
# the drop reached 1.51% at u_staging.u_bank0_low against 1.5%, and at
# 5.4 um 0.68%, but the repair's global route then left one or two tracks
# of overflow on M3 or M4 in the 8 um channel between two staging macros.
# Straps at 2.976 um over the staging macros alone moved the drop onto the
# rows between them, which met a strap only every 10.8 um.
set pdn(strap_pitch) 7.2
set pdn(mesh_width) 1.6
set pdn(mesh_pitch) 10.8
set pdn(stack_cut_pitch) 0.078
# A via stack from an M5 strap to an M8 strap is at most six cuts tall, so
# that its M6 and M7 pads stay under M6's maximum width of 0.64 um, which the
# full 1.6 um of the M8 strap broke 1,817 times.
set pdn(stack_rows) 6
set pdn(mesh_cut_pitch) 0.114

# Routing layers
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7

# Scan
# Chains 0 to 15 run on the lookup clock through chain k of each partition,
# south to north, and then the top's own segment. Chains 16 and 17 hold the
# host clock's flops. Every chain ends at the top's scan outputs.
set scan(chains) 18
set scan(lookup_chains) 16
set scan(clock_chains) {lookup_clk 16 host_clk 2}
set scan(partition_clock) lookup_clk
set scan(partitions) {u_slice3 u_slice2 u_slice1 u_slice0}
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(and_cell) AND2x2_ASAP7_75t_L
set scan(enable_buffer) BUFx4_ASAP7_75t_L
set scan(enable_fanout) 24
set scan(column_width) 10.0
set scan(sync_first_stage) {*.stage1*}

# Placement
# The band's logic is packed closer than the placer's default, so that the
# 250 ps reads of the FIFO storage stay short.
set place(density) 0.80
set place(setup_margin) 0
set place(partition_inputs) {upd_* rst_n}

# Spare cells
# A whole group holds two scan registers and the gate classes that the Ping
# ECO used most, tied low by one tie cell: 12 cells in 6.2 um of row. Every
# register of the top stands in the band, so only the band gets whole
# groups: they cover the band's registers, as global placement puts them,
# at the register reach less the legalize margin, so that a spare register
# stands near every clock leaf. Groups of the gates alone (10 cells) then
# cover the free rows that those leave at the reach less the margin.
set spares(cells) {SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 OA222x2_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1}
set spares(gate_cells) {INVx2_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 OA222x2_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1}
set spares(tie_cell) TIELOx1_ASAP7_75t_L
set spares(reach) 85
set spares(register_region) band
set spares(register_reach) 30
set spares(legalize_margin) 3
set spares(sample_step) 4
set spares(max_share) 2.0

# Clock tree
# The lookup clock trunk is built by script from the south port up the
# centre line, with a tap in each channel, and the band's tree grows from
# the trunk's end. Delay buffers ahead of the taps and of the band's tap
# bring every partition's registers and the band's registers to one
# arrival. The delay step is a first guess, which the balance then
# measures. The staging macros' gates may hang on tree buffers up to 250 um
# away, since the band's tree has its upper levels at the centre line. The
# host clock gets an ordinary tree.
set cts(wire_layer) M5
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx12f_ASAP7_75t_L}
set cts(max_skew) 25

# Leaf clusters are set rather than left to the builder's defaults, so that
# the band's tree keeps its clustering from build to build. Five builds of
# release 1.3's band with the defaults gave 9.8 to 19.9 ps of skew as the
# builder clustered its 841 registers anew each time, mostly into leaves of
# 36 registers.
set cts(cluster_size) 36
set cts(cluster_diameter) 60
set cts(buffer_distance) 100
set cts(trunk_script) flow/lpm_top/clock_trunk.tcl
set cts(trunk_clock) lookup_clk
set cts(trunk_buffer) BUFx16f_ASAP7_75t_L
set cts(tap_buffer) BUFx12f_ASAP7_75t_L
set cts(delay_buffer) BUFx12f_ASAP7_75t_L
set cts(delay_step) 20
set cts(macro_clock) lookup_clk
set cts(macro_gate_delay) 60
set cts(macro_early) 30
set cts(macro_reach) 250
set cts(hold_margin) 2
set cts(hold_buffer_percent) 60

# The band's fence is released before the tree. Held, it kept all 476 of
# the top's clock buffers in the channel below the band, 45 to 110 um from
# the registers that they clock, and 82 host clock pins had 63 to 73 ps
# edges at the typical corner against the limit of 60 ps (release 1.3's
# first run). Released, the host clock's edges came to 27 ps at most and
# its skew from 83 to 20 ps, the band's hold buffers from 2,500 to about
# 1,400, in a scratch build of the same sources. The floorplan check
# still holds every register to the band. The slice keeps its word bus
# fence through its tree: released there too, it added 356 hold buffers.
set cts(release_fences) 1

# The response FIFO's entry gates drive their 36 registers each as leaves
# of the tree, and delay buffers ahead of them bring those registers to the
# mean of the band's other registers. The builder gave each gate a level
# of leaf buffers and clocked its registers 37 ps after the band's ungated
# ones at the slow corner, against the band's skew target of 30 ps. As
# leaves, the gates take the strongest gate cell, since ICGx2 gave their
# registers 140 ps clock edges at the typical corner against the limit of
# 60 ps. The other leaves stay, because delaying them moved the band's
# registers 20 ps after the slices' and the result ports 11 ps short of
# setup in flat timing.
set cts(leaf_gates) {u_response_fifo.g_entry*}
set cts(leaf_gate_cell) ICGx8DC_ASAP7_75t_L
set cts(leaf_balance_clock) lookup_clk
set cts(leaf_balance_drivers) {u_response_fifo.g_entry*}
set cts(leaf_balance_buffer) BUFx2_ASAP7_75t_L
set cts(leaf_balance_step) 22
