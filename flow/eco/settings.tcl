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

# Spare classes that may stand in for a patch cell of another class: the
# stand-in's pin for each of the cell's pins, and its pins held at a logic 1.
# Its other inputs stay on the group's tie-low net. Cell pins joined onto one
# pin of the stand-in must share a net. Each group holds one spare of most
# classes, so a change that needs many cells of one class would otherwise
# spread far: the commit count of release 1.4 needs eight AO32 cells whose
# A inputs share a net, and the eighth nearest AO32 spare stands 104 um
# from its loads. An AO22 stands in for such a cell with A3 joined to A2.
set eco_metal(stand_ins) {
    AO32x1 {AO22x1 {A1 A1 A2 A2 A3 A2 B1 B1 B2 B2} {}}
    AO22x1 {AO32x1 {A1 A1 A2 A2 B1 B1 B2 B2} {A3}}
    AND2x2 {AO22x1 {A A1 B A2} {} AO32x1 {A A1 B A2} {A3}}
    INVx2 {NOR2x1 {A A} {} NAND2x1 {A A} {B}}
}

# Wire that a stand-in costs over a spare of the cell's own class, in um, so
# that a stand-in is taken only where it saves more wire than this
set eco_metal(stand_in_cost) 10.0

# Layers that a metal-only ECO routes on, unless the change's own settings
# (settings.tcl beside its patches) name fewer
set eco_metal(signal_layers) M2-M7
