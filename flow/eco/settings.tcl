# ECO settings

# A new register farther than this from its clock leaf's driver is noted, in um
set eco_patch(leaf_distance) 40.0
