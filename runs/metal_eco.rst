Metal-only ECO: the test change
===============================

What was run
------------

``make test-metal-eco`` (the CI step: ``make metal-eco`` stages,
``check-metal-eco``, ``check-metal-eco-bad``, ``check-scan-metal-eco`` and
``equiv-metal-eco`` with ``ECO_PATCH_DIR=tests/metal_eco``) on a scratch
build of commit 6417381, whose top carries the spare groups of design
review R8's fix, with the stage scripts of the commit that adds this
record. The scratch build's slice is file for file release 1.3's.

The test change is no change of the design. tests/metal_eco/
response_sequence.patch puts a 4-bit response sequence number, the
responses taken since the host reset modulo 16, into bits 43:40 of each
response beat, which are zero in the design. It was chosen because it
needs registers, a next-state cone from a register, a synchronizer output
and an input port, and output ports, the parts that a metal-only change at
the top touches.

Patch
-----

Synthesis of the patched top on the spare masters alone (flow/eco/
spare_cells.py allows 11 cells: the 8 spare gate masters, ``SDFHx1``'s
plain flip-flop ``DFFHQNx1`` and the two tie cells) gave 15,347 cells for
the whole top, against 9,625 for the ordinary synthesis of the same RTL.
The netlist patch (flow/eco/netlist_patch.py) found 4 endpoints changed
(``host_tx_tdata[43:40]``) and 4 registers added, with 19 cone cells: 4
AND2, 7 AO32, 7 inverters and 1 NOR2.

Stage
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Free spares at the start
     - 237 of 9 functions (225 gates, 12 registers)
   * - Spares taken
     - 23: the 4 registers on ``spare_4_0``, ``spare_4_1``, ``spare_5_0``,
       ``spare_5_1`` (RVT, since the threshold swap turns unused spare
       registers into RVT cells), renamed after the patch's registers;
       the logic from groups 0 to 5 and 14, the farthest (an AO32) 101.8 um
       from its wanted place, since the band holds one AO32 a group
   * - Clock and scan
     - Clock leaf drivers 5.8 to 13.2 um from the registers; each joins
       chain 17 between two registers of its own clock leaf (chain 17:
       2,204 to 2,208 registers)
   * - Routing
     - 42 nets routed, 19 of which had wires; no router violation, no
       antenna violation
   * - Timing after the patch (the flow's analysis, extracted wires)
     - Setup +9.4 ps at the slow corner (the top before the patch: +20.0),
       hold +5.8 ps at the fast corner, the same with scan enable free
   * - Base layers (``check-metal-eco``)
     - 2,587,553 components in both DEFs; none added, removed, resized or
       moved; 4 renamed at the same master and place
   * - Bad input (``check-metal-eco-bad``)
     - The routed top's DEF with ``spare_0_0`` moved fails ``cells:moved``
   * - Scan shift (``check-scan-metal-eco``)
     - 18 of 18 chains pass
   * - Equivalence (``equiv-metal-eco``)
     - Equivalent to the patched RTL, scan enable held low

How the stage came to this
--------------------------

Each step was a run of the stage on the same database and patch.

1. The first mapping took for each cell the nearest free spare of its
   master from its wanted place, registers first. Setup missed by
   130.9 ps: the path from ``host_tx_tready`` (500 ps of input delay in a
   1,000 ps period) ran through an AND2 and a NOR2x1 that each drove loads
   spread over 100 um (305 ps of slew on the NOR2's net) to an AO32 101.8
   um away. The mapping now costs each spare by the wire to the cell's
   fixed pins and its patch neighbours, and maps first the cell whose best
   spare is furthest ahead of its second best: setup +9.2 ps with the same
   spares for the AO32s.
2. Hold then missed by 0.3 ps on a new scan hop from a register of a
   gated branch into a spare register 22 ps later on another leaf. Each
   new register now enters its chain between two registers of its own
   clock leaf: hold +5.8 ps, the top's own figure.
3. Spare gates are dont_touch, which stopped the first run at the first
   disconnected pin; the stage clears the mark on the spares that it takes
   and restores it on the tie nets.
4. The equivalence proof stayed undecided, with no registers related, with
   the hints of the spare-only synthesis, and then with
   those of the unpatched ordinary synthesis. With the hints of the
   ordinary synthesis of the patched RTL and the four spare registers
   renamed after the patch's registers it passed; on a copy of that
   netlist with the four registers given their spare names back it stayed
   undecided again. The stage therefore renames the spare registers that
   it uses (design review R10), and the proof takes the ordinary synthesis
   of the patched RTL as its hints.

The stage for release 1.4
-------------------------

Release 1.4's change (the plan, section Release 1.4: the commit count in a
commit's response) needed five more steps, each a run of the stage on
release 1.3's routed top (the release build of 62ca35b):

1. The patch of the spare-only synthesis copied the whole new cone, 44
   cells (15 AND2, 15 AO32, 14 inverters), and stopped at the sixteenth
   AO32: ``spare_17_6`` stood 169.3 um from its place, over 150 um. The
   patch derivation now reuses every routed net of the wanted function, and
   the patched RTL keeps the ping's count and the count's next value as
   nets: 8 AO32 cells, 17 nets reused.
2. Eight AO32 cells still reached a spare 104 um away. A spare of another
   class may now stand in (the plan, section Metal-only ECO): the four
   AO22 spares of the nearest groups took four of the cells, the farthest
   41.3 um from its place, and setup was +9.8 ps on M2 to M7.
3. With the router's top layer lowered to M4 on the routed top, the router
   left 38,976 violations (M2 and M4 with M1 barred, 40,626). The stage now
   holds the nets on frozen layers as special wires. Holding every untouched
   net left 3 end-of-line violations against the held copies; holding only
   those that reach above the change's top layer (2,129 nets and 121,041
   shapes on M2 to M6) routed clean.
4. Layers: M2 to M4 gave -51.5 ps and M2 to M5 -71.3 ps of setup, M2 to M6
   +20.3 ps, each with no router violation. M7 to M9 and V6 to V9 stayed
   unchanged in sign-off's frozen check of the M2 to M6 run, which counted
   31 nets rerouted (29 touched and 2 neighbours).
5. The stage now stops on a touched net whose old wire reaches above the
   change's top layer: on M2 to M4 it names ``_09253_``, which reaches M5.

The test change was run again with the new stage, and bit 44 of every
response set to one so that it needs a logic 1: 21 patch cells (4 of them
registers) and a tie-high cell, which took the output of ``spare_5_3``, an
inverter of group 5. Two cells took stand-ins, the farthest cell stood
101.8 um from its place, 41 nets were routed with no violation, the base
layers stayed with 4 spare registers renamed, the proof found the netlist
equivalent and all 18 chains shifted. Its setup slack by the flow's timing
is -28.5 ps, on the host port path from ``response_sequence[0]`` (a spare
RVT register driving five loads) through a NOR2 that stands in for an
inverter: the test change misses timing with this mapping, and no run
tried another, since it is no release.

Not run, and limits
-------------------

- The sign-off command was not run on the patched top: the test change is
  no release. Its timing rests on the flow's analysis at the slow and fast
  corners.
- The base-layer check compares the DEFs' components; the GDS layers were
  not compared shape by shape.
- No bench runs the test change; the equivalence proof against the patched
  RTL stands for its function.
- The band holds one spare of most gate classes a group, so a change with
  many cells of one class spreads over several groups, which the stand-ins
  only partly relieve.
- The stage repairs nothing. A change whose timing the mapping cannot
  meet needs the all-layer ECO.
