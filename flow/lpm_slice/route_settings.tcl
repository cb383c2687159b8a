# Slice route settings

# Global route
# The platform cuts the capacity of every routing layer by a quarter, which
# leaves room for the router's own detours around the macro pins. The slice
# cuts less, because every wire along the strip runs in the 12 um of rows
# under the macros (M2 and M4), and every wire of a pin channel leaves it by
# its 8 um mouth (M3 and M5). With the rows under the macros held to 30%
# density, the global route left 32 tracks of overflow with M2 and M4 cut
# by 0.15 and the others by 0.25, 18 at the mouth of level 2's channel with
# M2 and M4 at 0.10, 1 under level 1's mouth with M3 and M5 at 0.15 as well,
# and none with M2 and M4 at 0.05.
set route(adjustments) {M2 0.05 M3 0.15 M4 0.05 M5 0.15}
set route(congestion_iterations) 100

# A first route may leave this many tracks of overflow for the repair's
# incremental route to clear. Detailed routing starts only with none.
set route(first_overflow_limit) 10

# Timing repair on global routes
# Hold keeps nothing in hand here (a margin just under 0). With 1 or 4 ps,
# the repair added 1,890 to 1,945 buffers for 2 to 11 failing ends, padding
# ends that met hold. The ECO repairs what the extracted wires leave short.
set route(setup_margin) 0
set route(hold_margin) -0.1
set route(hold_buffer_percent) 20

# Timing ECO on the routed database
# Hold keeps 4 ps in hand. On the same routed database of release 1.0,
# sign-off read the worst hold 1.3 ps (fast corner) to 2.1 ps (a macro
# input) worse than the flow's timing, and flat timing across the levels
# reads some ends inside the partition a little worse again. The 8 ps kept
# before put buffers on some 1,100 ends that met hold.
# The last misses, which only the extracted wires show, are repaired here.
# Setup keeps 10 ps in hand, because sign-off read an update input 2 ps
# short that the flow read 0.7 ps long, behind five delay cells that the
# hold repairs before routing had stacked on it.
set eco(setup_margin) 10
set eco(hold_margin) 4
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
set eco(keep_port_paths) 1
