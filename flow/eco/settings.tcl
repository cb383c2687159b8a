# ECO settings

# A new register farther than this from its clock leaf's driver is noted, in um
set eco_patch(leaf_distance) 40.0

# Hold margin of the ECO's repair, in ps
# On the first ECO, sign-off read a new scan hop 6.7 ps worse than the
# repair had left it (-3.7 ps at the fast corner), so the new cells get a
# wider margin than the flow's own ECO stage.
set eco_patch(hold_margin) 10

# New scan enable loads that one leaf of the scan enable tree takes at most,
# a third of the tree's own fanout of 24
set eco_patch(enable_leaf_loads) 8

# Farthest a patch cell of the metal-only ECO may sit from the place that it
# is wanted, in um. Each group holds one spare of most gate classes, so a
# change that needs several of one class spreads over several groups: the
# test change in tests/metal_eco took the band's seven AO32 spares, the
# farthest 102 um from its place. The timing report after routing judges
# the wires; the bound stops a mapping that would cross the die.
set eco_metal(spare_distance) 150.0
