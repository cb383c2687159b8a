Release 1.4
===========

Release 1.4 is release 1.3's routed top with one change, made in the metal
layers alone. A commit's response with status OK carries in bits 39:32 the
commit count with that commit included (the interface, sections Checks and
responses and Ping). Release 1.3's RTL, constraints and flow scripts are
unchanged, so ``make signoff`` still rebuilds release 1.3's databases; the
RTL, model and bench changes are patches in eco/, and ``make metal-eco``
maps the change onto the routed top's spare cells (the plan, section
Metal-only ECO and its part for release 1.4).

Sign-off runs
-------------

One ``make signoff`` from a clean clone of commit 55f1c50, with an empty
build folder, ran from 06:34 to 08:54 (139 minutes at 8 threads) and
passed all 19 of its steps. It rebuilt release 1.3's levels, whose final
DEFs have release 1.3's checksums, made the metal-only ECO of eco/, and
gave SIGNOFF PASS for all three configurations:

.. code-block:: text

   signoff: PASS routed, 223 s
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: PASS floorplan, 8 s
   signoff: PASS spare-clock-reach, 7 s
   signoff: PASS scan-shift, 17 s
   signoff: PASS flat-timing, 37 s
   signoff: PASS targets, 40 s
   signoff: PASS cell-classes, 14 s
   signoff: PASS xcheck, 1 s
   route gate of lpm_top: PASS, 0 items failed
   signoff: PASS metal-eco, 116 s
   SIGNOFF PASS lpm_top_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: PASS signoff-metal-eco, 3630 s
   signoff: PASS metal-eco-base-layers, 87 s
   signoff: PASS metal-eco-equiv, 6 s
   signoff: PASS metal-eco-scan-shift, 19 s
   signoff: PASS metal-eco-flat-timing, 43 s
   signoff: PASS metal-eco-targets, 44 s
   signoff: PASS metal-eco-xcheck, 2 s
   signoff: 19 passed, 0 failed

The run recorded its figures in runs/signoff.csv, the ECO configuration's
for the first time (``record`` is not applicable while it writes). The
slice's and the top's figures equal release 1.3's record.

The ECO configuration was then signed off with the release bars on the
same build, at commit 54213d4, which adds that record: ``signoff run
signoff/lpm_top_metal_eco.toml --release`` took 70 minutes and gave
SIGNOFF PASS, with no item allowed to stay open and every figure within
its tolerance of the record:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 499 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  slack        36 of 36 items passed, 1955 s
   PASS  ir           2 of 2 items passed, 3846 s
   PASS  routing      6 of 6 items passed, 4204 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lpm_top_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` on that build then wrote both levels' views with release
1.4's top and its view check passed, 7 of 7. The top's abstract is byte for
byte release 1.3's, and its timing views differ in their last digits. The
memory macro table of the integration notes was written in the same call
(the staging buffer's worst write slack moved from +143.2 to +142.8 ps,
an estimate).

The change
----------

The patched RTL keeps two nets of the update engine, the ping's count and
the count register's next value, and forms the response's count from them
and the commit decode. Synthesis of the patched top on the spare masters
alone and the patch derivation against the routed top's netlist gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Endpoints changed
     - 64: bits 35:28 of the eight response FIFO entries
   * - Registers added
     - none, so the clock tree and the scan chains stay
   * - Nets of the routed top reused
     - 17: the ping's count (8), the count's next value (8) and the
       commit decode (1)
   * - Patch cells
     - 8 AO32, one for each count bit
   * - Pins rewired
     - 64 FIFO entry data inputs, to the eight new nets
   * - Cells left without a load
     - none

Each patch cell took a spare (reports/metal_eco_spares.txt of the stage).
The distance is from the place where the cell is wanted, the mean of the
pins that it joins:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Spare
     - Group
     - Spare's master
     - Stands in for
     - Distance (um)
   * - ``eco__26128_``
     - ``spare_4_8``
     - 4 (whole, band)
     - ``AO32x1_ASAP7_75t_L``
     -
     - 3.0
   * - ``eco__26162_``
     - ``spare_4_9``
     - 4 (whole, band)
     - ``AO22x1_ASAP7_75t_L``
     - AO32, A3 joined to A2
     - 6.6
   * - ``eco__26136_``
     - ``spare_5_8``
     - 5 (whole, band)
     - ``AO32x1_ASAP7_75t_L``
     -
     - 11.5
   * - ``eco__26123_``
     - ``spare_5_9``
     - 5 (whole, band)
     - ``AO22x1_ASAP7_75t_L``
     - AO32, A3 joined to A2
     - 11.1
   * - ``eco__26154_``
     - ``spare_3_8``
     - 3 (whole, band)
     - ``AO32x1_ASAP7_75t_L``
     -
     - 32.0
   * - ``eco__26167_``
     - ``spare_3_9``
     - 3 (whole, band)
     - ``AO22x1_ASAP7_75t_L``
     - AO32, A3 joined to A2
     - 29.6
   * - ``eco__26141_``
     - ``spare_2_8``
     - 2 (whole, band)
     - ``AO32x1_ASAP7_75t_L``
     -
     - 39.3
   * - ``eco__26149_``
     - ``spare_2_9``
     - 2 (whole, band)
     - ``AO22x1_ASAP7_75t_L``
     - AO32, A3 joined to A2
     - 41.3

Spares left free after the change: 12 ``SDFHx1`` registers, 50 inverters,
25 each of AND2, NAND2, NOR2, OA222 and ``BUFx4``, and 21 each of AO32 and
AO22. No logic 1 and no tie net was taken.

.. image:: lpm_top_metal_eco_cells.png
   :width: 600

The picture shows the part of the band that holds the eight spares that
the change took, in green, beside the staging buffer's macros. It and the
picture of the whole routed ECO top (lpm_top_metal_eco_routed.png) are
written by ``make metal-eco`` into build/eco/metal/pictures/ and were
copied from the clean run's build.

Masks
-----

The change routes on M2 to M6 (eco/settings.tcl), the fewest layers that
routed it and met timing (the plan, section Release 1.4): M2 to M4 and M2
to M5 missed setup by 51.5 and 71.3 ps at the flow's timing, and the stage
now stops M2 to M4 at once, because the touched net ``_09253_`` reaches M5
in release 1.3. Why M2 to M5 missed by more than M2 to M4 cannot be said
from what was kept: the stage's path reports of those two runs were
written to a scratch build folder that is gone, and their logs hold only
the summary lines (setup -51.5 and -71.3 ps, total negative slack -675.3
and -823.8 ps, 5,120 and 3,667 nets held as special wires). The comment
in eco/settings.tcl at this release's commits says M2 to M5 above the
value M2 to M6; the value is the one that routed. The settings left main
with release 1.5, which carries the change in the sources. The stage held the 2,129 untouched nets that reach above M6
as special wires (121,041 shapes) and routed 29 nets, 21 of which had
wires, with no router or antenna violation.

The final DEFs of release 1.3's top and of the ECO's top were compared net
by net, shape by shape (wires and vias on each layer). Only the touched
nets and two neighbours that the router moved on the change's layers
differ:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets changed
     - Shapes changed
   * - M2 / V1
     - 30 / 29
     - 314 / 180
   * - M3 / V2
     - 30 / 30
     - 348 / 347
   * - M4 / V3
     - 27 / 26
     - 183 / 213
   * - M5 / V4
     - 20 / 20
     - 192 / 81
   * - M6 / V5
     - 16 / 16
     - 51 / 99
   * - M1, V0, M7 to M9, V6 to V9
     - 0
     - 0

No M1 wire changed, but every new V1 via lands on M1, so the M1 mask
changes too. The masks that change are therefore M1 to M6 and V1 to V5,
eleven of them; every base layer and V0, V6 to V9, M7 to M9 and Pad stay
release 1.3's. Sign-off's frozen check of ``lpm_top_metal_eco`` reads the
same:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 270 s
      pass base_layers | 0 changes
      pass clock_tree | 0 changes
      pass ports, pins, pin_order, outline | 0 changes each
      pass layer/V0, layer/V6, layer/M7, layer/V7, layer/M8 | 0 changes each
      pass layer/V8, layer/M9, layer/V9, layer/Pad | 0 changes each
   PASS  goals
      pass cells_added | 0 (at most 0)
      pass cells_removed | 0 (at most 0)
      pass cells_moved | 0 (at most 0)
      pass cells_resized | 0 (at most 0)
      pass nets_rerouted | 31 (at most 35)

The 31 nets are the stage's 29 and the two neighbours above.

Timing
------

Sign-off's figures of the ECO top stand beside release 1.3's top, from the
same run (the slow corner is SS with 5% OCV and extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 top
     - Release 1.4 top (ECO)
   * - Setup slack, worst of every mode and corner
     - +23.4 ps
     - +23.0 ps (shift, SS, a command FIFO crossing)
   * - Setup slack, func at SS
     - +27.3 ps
     - +27.3 ps
   * - Hold slack, worst
     - +5.9 ps
     - +5.9 ps (FF, a response FIFO scan hop)
   * - Band clock skew, slow / typical / fast (own target check)
     - 19.9 / 18.0 / 16.9 ps
     - 19.8 / 18.0 / 16.8 ps
   * - Flat timing across both levels, setup (func, slow) / hold (fast)
     - +10.2 / +5.8 ps
     - +10.2 / +5.8 ps
   * - Static IR drop, VDD / VSS
     - 1.01% / 1.37%
     - 1.01% / 1.37%
   * - Power on the workload (memories as the limits count them)
     - 361.571 mW
     - 361.572 mW
   * - Wire length
     - 219,200 um
     - 219,838 um

The change's new cone has 20.1 ps of setup slack by the flow's timing
after the stage (the worst path of the ECO top there, through the commit
decode and a spare AO32 into a FIFO entry); sign-off's worst path stays on
paths that release 1.3 already had. The band skew, the clock tree and the
hold figures are release 1.3's within 0.1 ps, since no clock net was
touched.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - Model tests of the patched model (tests/test_model.py with
       eco/commit_count_model.patch)
     - 40 passed; 9 of them fail on release 1.3's model
   * - Bench on the patched RTL, 12 runs, bits 39:32 of every response
       checked, the commit count cases at the end of ``test=ping``
     - 12 of 12 pass in sign-off's bench and in the four-state simulator;
       the ping run ends at 36.2 us of its 50 us watchdog
   * - Broken copies of the patched sources (tests/eco_faults): the count
       without the commit, on a halted commit, on a failed commit,
       saturating at 255, and release 1.3's RTL
     - 5 of 5 fail the patched bench; the runner reports NOT CAUGHT on a
       run that does not reach the fault (``+test=smoke``)
   * - Mutants on the patched RTL (sign-off)
     - 29 of 30 and 20 of 20, as in release 1.3
   * - Coverage on the patched RTL (sign-off)
     - 99.8% of lines (568 of 569) and 99.6% of branches (232 of 233), as
       in release 1.3
   * - Equivalence of the ECO's netlist with the patched RTL
     - sign-off's equiv and rtl checks, and the project's own proof
       (``make equiv-metal-eco``), pass
   * - Scan shift through every chain of the ECO top
     - 18 of 18 chains
   * - Four-state check of the patched RTL
     - passes
   * - Base layers of the ECO top against release 1.3's
     - 2,587,553 components in both DEFs, none added, removed, resized or
       moved; the bad input (a moved spare) fails

The review of the change (doc/design_review.rst, section Release 1.4
review) found 13 faults; each has a fix in the plan, the interface or the
stage, and its test or run is named there.

Not run, and open
-----------------

* The sign-off command read the ECO top as a whole layout; the masks that
  change are counted from the final DEFs, and the GDS was not compared
  layer by layer with release 1.3's beyond sign-off's frozen check of the
  database layers.
* The setup margin of the new cone belongs to this mapping. A later change
  that moves its nets or takes the band's last AO22 and AO32 spares must be
  timed again, which the route gate of ``make signoff`` and CI does.
* The patch derivation's reuse of routed nets rests on random patterns,
  and the equivalence proof confirms it; no run has shown the fallback
  without reuse on a failed proof.
* The last changes to the bench patch (more timing offsets around a lookup
  reset and more commit and ping pairs) were made after its author read
  the patched update engine to plant the faults.
* The interface gives no bound on how close to a lookup reset a commit can
  still complete; the bench accepts a dropped response or OK with the
  count for a commit taken before the flush, and halted with no count
  after it. In one sweep of the bench, commits taken up to 33 host edges
  before the reset were dropped and those 39 or more edges before were
  answered.
* The power outside the macros of the ECO top was not measured again; its
  cell leakage is release 1.3's, since no cell was added or changed.
* The metal-only ECO's test change (tests/metal_eco) misses setup by
  28.5 ps by the flow's timing with its mapping (runs/metal_eco.rst). It is
  no release and was not signed off.
