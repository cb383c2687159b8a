Release 1.1
===========

Release 1.1 is the layout of commit a1f820a. It has the function, targets,
margins, outline and testbench of release 1.0 (aeec3d2) and spends fewer
cells on hold (runs/hold_recovery.rst). One ``make signoff`` from a clean
clone of a1f820a, with an empty build folder, ran from 03:29 to 05:01
(92 minutes) and passed all ten steps:

.. code-block:: text

   SIGNOFF PASS lpm_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: PASS floorplan, 10 s
   signoff: PASS scan-shift, 23 s
   signoff: PASS flat-timing, 56 s
   signoff: PASS targets, 59 s
   signoff: PASS cell-classes
   signoff: PASS xcheck, 1 s
   signoff: 10 passed, 0 failed

The lock check is not applicable in that clone, which has no reference
folder beside it. runs/signoff.csv is as the run recorded it.

Release 1.0 against 1.1
-----------------------

Figures of the sign-off command come from the closure run of 1.0 and from
the 1.1 run above. Cell classes come from ``checks/cell_classes.py`` on the
final DEFs. Power, leakage and IR drop are the command's estimates, with
the SRAM counted at 3 mW and by its typical-only Liberty. The slice's
insertion at release 1.0 at each corner was read by a ``clocks`` run of the
command on the closure databases. The top's insertion is the band's, from
the project's target check (release 1.0: runs/band_clock_skew.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - Placed cells
     - 32,500
     - 25,230
     - 20,407
     - 15,873
   * - Registers
     - 8,817
     - 8,817
     - 5,168
     - 5,168
   * - Clock cells (tree buffers and gates)
     - 1,137
     - 1,103
     - 571
     - 581
   * - Hold-fixing cells (share)
     - 11,907 (36.6%)
     - 4,719 (18.7%)
     - 6,228 (30.5%)
     - 1,609 (10.1%)
   * - Repair buffers
     - 1,255
     - 1,206
     - 4,215
     - 4,290
   * - Logic
     - 9,384
     - 9,385
     - 4,225
     - 4,225
   * - RVT / LVT / SLVT cells
     - 0 / 31,582 / 918
     - 20,065 / 4,917 / 248
     - 0 / 18,738 / 1,669
     - 2,711 / 11,723 / 1,439
   * - Register clock arrival, slow / typical / fast (ps)
     - 364.5 / 276.3 / 226.4
     - 348.9 / 264.6 / 217.2
     - band 512 to 531 / 385 to 400 / 314 to 326
     - band 493 to 504 / 371 to 378 / 303 to 308
   * - Clock skew (command), port register skew (ps)
     - 31.3, 11.0
     - 44.5, 27.5
     - not read
     - 17.5, 5.1
   * - Setup, hold slack (ps)
     - +18.1, +8.9
     - +16.9, +11.0
     - +16.3, +6.2
     - +23.8, +6.1
   * - Power, of it macros (mW)
     - 85.81, 74.84
     - 85.86, 74.84
     - 362.51, 356.1
     - 363.03, 356.36
   * - Power outside the macros (mW)
     - 10.97
     - 11.02
     - 6.4
     - 6.67
   * - Leakage (mW)
     - 2.64
     - 2.60
     - 0.58
     - 0.58
   * - Cell leakage, typical corner (uW, checks/leakage.tcl)
     - 47.1
     - 14.8
     - 62.2
     - 57.2
   * - Wire length (um)
     - 231,125
     - 235,311
     - 211,940
     - 224,180
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Static IR drop (estimate)
     - 0.31%
     - 0.55%
     - 1.37%
     - 1.37%

The cell leakage at the typical corner was read by checks/leakage.tcl
(``make leakage``) on the 1.0 databases and on the databases of the 1.1
run above. The memories' leakage is the same in both.

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Slice
     - Top
   * - Hold-fixing cells at most 12% of placed cells
     - 18.7%, missed
     - 10.1%, met (held by ``make signoff``)
   * - ``lpm_slice`` at most 24,000 placed cells
     - 25,230, missed
     -
   * - Slice register clock arrival at the slow corner at most 280 ps
     - 348.9 ps, missed
     -
   * - Leakage at most half of release 1.0's
     - 2.60 mW against 1.32 mW, missed
     - 0.58 mW against 0.29 mW, missed
   * - Power outside the macros at least 20% below release 1.0's
     - 11.02 mW against 8.78 mW, missed
     - 6.67 mW against 5.13 mW, missed

Causes of the misses, each after at least three attempts:

* Hold share and cell count of the slice. The scan order, the margins, the
  gate placement (shadow and SRAM gates) and the global route's margin took
  the hold cells from 11,907 to 4,719. What is left needs the port input
  registers clocked earlier than the mean (about 750 cells) and a shallower
  tree; neither was done.
* Clock arrival. The stock tree with larger clusters gave 349 ps; the other
  settings and two scripted trees of the slice's own came out later
  (runs/hold_recovery.rst, section Clock insertion). The strip routes its
  clock on M4 and M5 only, and a repeated wire across it took 45 to 60 ps
  a stage at the slow corner.
* Leakage. The memories leak 2,578 uW in a slice and 516 uW at the top,
  98% and 89% of the total, by their Liberty. Cell leakage fell from 47.1
  to 14.8 uW in the slice, with 20,065 cells swapped to RVT, and from 62.2
  to 57.2 uW at the top.
* Power outside the macros. The clock tree (4.61 mW) and the registers'
  own clock power (4.81 mW) make up 86% of it in the slice, and neither
  fell: the tree has the same buffers, and hold cells drew little. A tree
  of smaller buffers came 60 to 100 ps later with more hold misses, and
  clocking fewer registers needs an RTL change with a power report behind
  it, which was not made.

Release runs
------------

The release runs of the sign-off command read the databases of the run
above in the same clone, once its tree held commit 0665eca, whose layout
inputs are those of a1f820a.
