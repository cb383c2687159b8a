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
