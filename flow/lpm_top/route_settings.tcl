# Top route settings

# Global route
# The lower layers keep the platform's cut of a quarter of their capacity.
# M6 and M7 carry the long wires of the band and the update bus at about 2%
# of their capacity, but the via stacks of the M8 and M9 mesh leave one or
# two tracks in some gcells of the band, which the quarter cut then overfills.
# They keep their full capacity. M2 and M4 are cut by 0.15, because the
# band's rows beside the staging macros carry the host path east and west,
# and the repair's route left one M4 track of overflow there at 0.25. M3 is
# cut by 0.15 too since the band's M5 straps stand closer than 10.8 um: at
# 5.4 um their via stacks down to the rails took enough M3 between the
# staging macros that the repair's route left one M3 track of overflow there
# at 0.25.
set route(adjustments) {M2 0.15 M3 0.15 M4 0.15 M5 0.25 M6 0 M7 0}
set route(congestion_iterations) 100

# A first route may leave this many tracks of overflow for the repair's
# incremental route to clear. Detailed routing starts only with none.
set route(first_overflow_limit) 10

# Timing repair on global routes
# Hold keeps 3 ps in hand. On the same routed database of release 1.0,
# sign-off read the top's worst hold 0.4 ps worse than the flow's timing.
set route(setup_margin) 0
set route(hold_margin) 3
set route(hold_buffer_percent) 20

# Timing ECO on the routed database
# The last misses, which only the extracted wires show, are repaired with
# the same hold margin as on the global routes. Setup keeps 20 ps in hand,
# because flat timing across the levels read the slices' result paths about
# 10 ps worse than the top on the slice's timing view, and the changed nets
# are routed again after the repair.
set eco(setup_margin) 20
set eco(hold_margin) 3
set eco(hold_buffer_percent) 5
set eco(hold_buffer_pattern) {^hold[0-9]+$}

# Slew and capacitance keep 10% in hand, because sign-off's extraction read
# 328 ps on scan-enable pins that the flow's repair had left under the
# 320 ps limit.
set eco(slew_margin) 10
set eco(cap_margin) 10

# Leakage recovery
# Cells swap to a higher threshold in rounds, first where the slack through
# them exceeds the setup margin by most, so that a path keeps room for the
# cells that swap in the later rounds.
set eco(recovery_headroom) {200 100 50 25}

# Clock leaf balance on the extracted wires, as in the clock tree stage
set eco(leaf_balance_clock) lookup_clk
set eco(leaf_balance_drivers) {u_response_fifo.g_entry*}
set eco(leaf_balance_buffer) BUFx2_ASAP7_75t_L
set eco(leaf_balance_step) 22
