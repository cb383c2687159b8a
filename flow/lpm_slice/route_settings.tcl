# Slice route settings

# Global route
# The platform cuts the capacity of every routing layer by a quarter, which
# leaves room for the router's own detours around the macro pins.
set route(adjustments) {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set route(congestion_iterations) 100

# Timing repair on global routes
# Hold keeps 8 ps in hand, because hold inside a partition can read 4 to 6 ps
# worse in flat timing across the levels than in the partition alone.
set route(setup_margin) 0
set route(hold_margin) 8
set route(hold_buffer_percent) 20
