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
above in the same clone, with the reference folder beside it, once its tree
held commit 0665eca (whose layout inputs are those of a1f820a and whose
runs/signoff.csv is the run's record), the slice from 05:02 to 05:15 and
the top from 05:15 to 06:37:

.. code-block:: text

   signoff run signoff/lpm_slice.toml --release
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/lpm_top.toml --release
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

signoff/pending was empty in that tree. The rows for the release's own
targets were committed after it (2af3a94), under keys that no sign-off
check reads.

``make handoff`` then ran in the same build folder at commit fa79a43, whose
layout inputs are again those of a1f820a. Its first run, at 0665eca, failed
the view check, because the hand-off's macro table has the name of the
committed doc/macro_table.rst; the check now takes such generated
documents by name and fails any other tracked file. The second run:

.. code-block:: text

   view_check: PASS manifest lpm_slice: 19 files match build/handoff/lpm_slice/manifest.sha256
   view_check: PASS manifest lpm_top: 20 files match build/handoff/lpm_top/manifest.sha256
   view_check: PASS keep-out in the abstract: no shape on M1 M2 M3 M4 M5 in the keep-out
   view_check: PASS pin edges: 264 west, 144 east, 200 north, 39 south pins
   view_check: PASS partition views: 4 views byte-equal to those of signoff/lpm_top.toml and to the sums in build/signoff/lpm_top/report.json
   view_check: PASS untracked views: none of 39 files is tracked, but for 4 copies of tracked constraints and the generated documents macro_table.rst
   7 passed, 0 failed

doc/macro_table.rst was written by ``make macro-table`` in the same clone
at 0665eca, between the two release runs. The manifests follow.

lpm_slice
~~~~~~~~~

.. code-block:: text

   2f2e257fc8a90b1a7c51a081fe5c82856f0ac07a18005987e7330185e7507aa8  lpm_slice.odb
   d511b2bc2f7fa82fdde20336e555abfb2b8d4e5c27981dd72bb5a4381cc6a396  lpm_slice.gds
   9a90f2495b93984fe365ad48fcec144b6ade8ba2e6925103c831e938e4b4175c  lpm_slice.lef
   50e0616a7a3dc95a421bd8a8832d702cdcaed32b4d0cfa1aa135a1e1370c5b7e  lpm_slice_slow.lib
   6ecd93f0625bb706a1a17cbd23908478f227508f0ad3a4815945be61efe33900  lpm_slice_typical.lib
   4934ed77f3850bcd732df49729f63b6ff3c11c357a280d918e4348db69944e94  lpm_slice_fast.lib
   a094ae2144bb995f332b774e7bdb9bf8e3c57ae1aa5d689c02deb5a86bd08711  lpm_slice.v
   c0d21c792cbdbc8d44da77863a3889f639ac0021057d99abf27339bd27a2b727  lpm_slice_slow.spef
   c0d21c792cbdbc8d44da77863a3889f639ac0021057d99abf27339bd27a2b727  lpm_slice_typical.spef
   c0d21c792cbdbc8d44da77863a3889f639ac0021057d99abf27339bd27a2b727  lpm_slice_fast.spef
   6214d9cd76e343a595c4d28e06be34dacebd92034abba3fe329354b7b1b6126e  lpm_slice_func.sdc
   3e9e64f3577d0b135967194bb0fdeeba89a35d77b43ee8a588873d236e2e35d2  lpm_slice_shift.sdc
   faad4d672a4050e551e0201aa3d3b6937e61a1e0cff6cbbd72847283f9cd7ba9  memories/memories.json
   c747945d73a591229bc5f0a60a984644dc1d276fb5a6da225230de227a15ffdb  memories/allowed.list
   ddc056cce633ad1541fa4aba69a79dfaa98ef80a90a8912330fd32052d9982e6  memories/macros.list
   ed23208af79cf4779870645cd5db44dcbd29c7030135b9ec0b0887f4b3fa0ce5  memories/lef.list
   740a7b4845ef29d17f85606676d90c6a026e39a473f51a2576f45f0d9a5bd57b  memories/lib.list
   36e55e85c76af6f94e5c4e2afdc60efe14b1a606031d8444cc32c5d5acea0694  memories/verilog.list
   21b86d174915a130b5b856104c3104af81c464c7d70ba98ddbcc2aed8da03fd5  memories/memories.tcl

lpm_top
~~~~~~~

.. code-block:: text

   2a83abbe23d62a60d835f54ea2ee8ce2fcf32745e881c27eafb9bc69b87c35f8  lpm_top.odb
   9d913a25f077b446f665daf58c4d93d98dfcd07cfec99beb1dd0dc984e4fd900  lpm_top.gds
   630964f122cc44c5ea0b6a913090f0f3788a7f6ac40c5858a091cb50ef35abc9  lpm_top.lef
   ee036fe20cf6db8a6d13ff71ae7655a51a445c6fd3e77794856cd2e960863495  lpm_top_slow.lib
   93d38cf82a86cddcff73e2dc9ac32526aa106872ee18b2ac4372705386c0583d  lpm_top_typical.lib
   d7652ccad19facf547a07d2b3764ff95ac7bbd4d1bb5bfb490f8d113aafdab9d  lpm_top_fast.lib
   a1e6c4aa6c8834d28224b43846382127d86ede0d4984e663c30d55e03d1ee6d5  lpm_top.v
   cfda96af35627ab3729eb2d84312005e4df3715b2238a08be39888749c181a6d  lpm_top_slow.spef
   cfda96af35627ab3729eb2d84312005e4df3715b2238a08be39888749c181a6d  lpm_top_typical.spef
   cfda96af35627ab3729eb2d84312005e4df3715b2238a08be39888749c181a6d  lpm_top_fast.spef
   44f5dd415164f4346ed03752d97d0f62be71779330af09afd369cb5b9c413015  lpm_top_func.sdc
   c4b7d5484cba445b10ad5f591f8f568949f556eb122735710b9cb978e94e0346  lpm_top_shift.sdc
   faad4d672a4050e551e0201aa3d3b6937e61a1e0cff6cbbd72847283f9cd7ba9  memories/memories.json
   c747945d73a591229bc5f0a60a984644dc1d276fb5a6da225230de227a15ffdb  memories/allowed.list
   ddc056cce633ad1541fa4aba69a79dfaa98ef80a90a8912330fd32052d9982e6  memories/macros.list
   ed23208af79cf4779870645cd5db44dcbd29c7030135b9ec0b0887f4b3fa0ce5  memories/lef.list
   740a7b4845ef29d17f85606676d90c6a026e39a473f51a2576f45f0d9a5bd57b  memories/lib.list
   36e55e85c76af6f94e5c4e2afdc60efe14b1a606031d8444cc32c5d5acea0694  memories/verilog.list
   21b86d174915a130b5b856104c3104af81c464c7d70ba98ddbcc2aed8da03fd5  memories/memories.tcl
   81b50d3550d5b4279959bdd40e6181ae6074bb3830103c8a3e61996514ac25c3  macro_table.rst
