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

Not run, and limits
-------------------

- The sign-off command was not run on the patched top: the test change is
  no release. Its timing rests on the flow's analysis at the slow and fast
  corners.
- The base-layer check compares the DEFs' components; the GDS layers were
  not compared shape by shape.
- No bench runs the test change; the equivalence proof against the patched
  RTL stands for its function.
- A logic 1 has no spare of its own: a patch that needs a tie-high cell
  stops the stage. The band holds one spare of most gate classes a group,
  so a change with many cells of one class spreads over several groups.
- The stage repairs nothing. A change whose timing the mapping cannot
  meet needs the all-layer ECO.
