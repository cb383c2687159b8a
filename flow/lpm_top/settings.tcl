# Top layout settings

# Partition views
# The hardened slice is read like a macro, at the slow corner that the layout
# stages open.
set partition(master) lpm_slice
set partition(views) $flow_build/lpm_slice/views
if {[info exists ::env(TOP_PARTITION_VIEWS)]} {
    set partition(views) $::env(TOP_PARTITION_VIEWS)
}
lappend memory_lefs $partition(views)/lpm_slice.lef
if {[file exists $partition(views)/lpm_slice_slow.lib]} {
    lappend memory_libs $partition(views)/lpm_slice_slow.lib
}

# Floorplan
# The die is the four strips with their channels, the north band and the
# margins, widened to 2:1. Whatever height the 2:1 outline adds goes to the
# band.
set floorplan(band_height) 56.0
set floorplan(channel) 10.0
set floorplan(side_margin) 5.0
set floorplan(south_margin) 5.0
set floorplan(aspect) 2.0

# Keep-out for the voltage and temperature monitor
# Rows stop 1 um short of it, so that the rails of the rows beside it stay
# clear of its edge.
set floorplan(keepout_size) 35.0
set floorplan(keepout_east_offset) 80.0
set floorplan(keepout_inset) 10.0
set floorplan(keepout_layers) {M1 M2 M3 M4 M5}
set floorplan(keepout_row_margin) 1.0

# Staging macros
set floorplan(staging_channel) 8.0
set floorplan(macro_halo) 1.0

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
set pdn(strap_pitch) 10.8
set pdn(mesh_width) 1.6
set pdn(mesh_pitch) 10.8
set pdn(stack_cut_pitch) 0.078
set pdn(mesh_cut_pitch) 0.114

# Routing layers
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7

# Scan
# Chains 0 to 15 run on the lookup clock through the top's own segment and
# then chain k of each partition, north to south. Chains 16 and 17 hold the
# host clock's flops and end at the top's scan outputs.
set scan(chains) 18
set scan(lookup_chains) 16
set scan(lookup_clock) lookup_clk
set scan(host_clock) host_clk
set scan(partitions) {u_slice0 u_slice1 u_slice2 u_slice3}
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(and_cell) AND2x2_ASAP7_75t_L
set scan(enable_buffer) BUFx4_ASAP7_75t_L
set scan(enable_fanout) 24
set scan(column_width) 10.0
set scan(sync_first_stage) {*.stage1*}

# Placement
set place(density) 0.60
set place(seed) 1
set place(setup_margin) 0
