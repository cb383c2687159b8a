Slice hold cells
================

The slice's index copies its shadow set into its active set at a commit.
Each of the 80 shadow entries has its own clock gate, and the tree stage
hangs these launching gates on the tree buffer that brings their registers
nearest the mean arrival of the active registers, which sit behind the
boundary gate (1,920 registers) and the root gate (640). Release 1.3 spends
5,640 hold-fixing cells on the slice against 4,719 in release 1.1, spares
left out, a rise of 19.5%. The runs below are scratch builds of the slice
from its RTL to the finish at 8 threads, each in a clone of its own.

Cause
-----

The added cells sit on the commit copy. Traced from each hold cell to the
register pins that it feeds in the final DEF, the ends of the active
registers took 1,970 cells in release 1.3 against 770 in release 1.1. Every
other class of end together fell by 279 cells:

.. list-table::
   :header-rows: 1

   * - Hold cells by the ends they feed
     - Release 1.1 (a1f820a)
     - Release 1.3 (control)
   * - Active boundary, root and valid registers (the commit copy)
     - 770
     - 1,970
   * - Shadow registers (scan hops and the write path)
     - 648
     - 635
   * - Update input registers (``upd_data_q``, ``upd_addr_q``)
     - 551
     - 444
   * - Macro pins
     - 1,347
     - 1,304
   * - All other ends
     - 1,403
     - 1,287
   * - Total
     - 4,719
     - 5,640

The hold picture of the tree stage's database (``make hold-picture``, fast
corner, before any repair) shows the same ends. Data inputs under 8 ps rose
from 190 to 663, and the shadow-to-active boundary ends among them from 54
(none under 0 ps) to 530 (63 under 0 ps):

.. code-block:: text

   release 1.1, tree stage, fast
   class                  ends       <0     <5ps     <8ps  worst_ps median_ps
   data input             4880       18       78      190      -8.0      21.7
   scan hop               8797      219      370      488     -28.7      17.9

   release 1.3, tree stage, fast
   data input             4653       80      309      663     -10.4      16.0
   scan hop               8795      233      442      556     -20.5      17.6
     -2.1 ps  u_index.shadow[13].boundary_q[13]$_DFF_P_/QN -> u_index.active_boundary[325]$_DFF_P_/D
              launch 195.3 capture 234.6 shared clkbuf_5_1__f_lookup_clk stages 5/6 crpr -15.6 hold 6.7 data 36.2

The copy's hold margin is the time by which its shadow registers launch
after the active registers capture, and both are aimed at the same arrival.
On the routed databases at the fast corner, without derates, the shadow
registers launched 12.1 ps after their active registers on average in
release 1.1 and only 2.9 ps after them in release 1.3, where some entries
launched up to 10.3 ps before them. Release 1.1's rule measured the tree
buffers once, before any gate was hung, and each gate's load then made its
buffer later than measured, so its registers came late by chance. Release
1.3 measures each gate once hung and keeps the round in which it came
nearest the aim, which is what removes the margin. Over all the runs below
the copy's cells follow this offset, from 669 cells at 44 ps to 1,970 at
2.9 ps, with some scatter (sections Commit copy and Tries at a fix).

By launching entry, the cells gather where the shadow registers launch
before or just after their active registers. The entry that takes most in
release 1.3, ``u_index.shadow[13]``, launches 10.3 ps before its active
registers and feeds 57 hold cells. Cells on the copy's data inputs, by the
launch of each entry's 24 boundary registers after its active registers:

.. list-table::
   :header-rows: 1

   * - Entry launches
     - Release 1.1, entries
     - Release 1.1, cells
     - Release 1.3, entries
     - Release 1.3, cells
   * - Before its active registers
     - 2
     - 56
     - 20
     - 877
   * - 0 to 8 ps after them
     - 29
     - 488
     - 47
     - 864
   * - 8 ps or more after them
     - 49
     - 141
     - 13
     - 61

None of the four changes between the releases is the cause by itself.
Each one alone moved the total by 165 to 496 cells, and two builds that
differ only by 14 unconnected tie cells (runs 3 and 4) gave 5,966 and 5,144
cells. With the gate rule, the spare groups and the lookup reset fix all
taken back (run 7), the placement and tree stages' DEFs have release 1.1's
checksums, and the count is 4,959. The last 240
cells follow from one port buffer that the global route now restores
(``key_data[26]``, commit 654be1f), after which the ECO added 1,142 hold
buffers against release 1.1's 905. The threshold swap of 5fc25bd runs after
the hold repair and adds no hold cell.

Runs
----

Each run is a clone of 51060c8, whose layout inputs are those of 6417381
(the later commits add the metal-only ECO stage and records), with the
change below in the clone alone. Run 1 is such a clone with its files
made those of a1f820a, and it gives release 1.1's recorded figures
exactly. Runs 1 and 2 ran from an empty build folder, and runs 3 to 14
started from the control's, so that each reran only the stages whose
inputs changed. Hold-fixing and placed cells come from
``checks/cell_classes.py`` on the final DEF, spares left out. Setup and hold
are the finish stage's ``setup_ps_slow`` and ``hold_ps_fast``. The tree's
insertion is its own estimate at the slow corner (mean, with the spread of
its 8,817 registers), and the routed insertion is the mean clock arrival at
every register on the final database with the extracted wires of the slow
corner and no derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Placed cells
     - Hold share
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Tree insertion, slow, mean (spread) (ps)
     - Routed insertion, slow, mean (ps)
   * - 1 (a1f820a)
     - Release 1.1 as committed
     - 4,719
     - 25,230
     - 18.7%
     - +10.6
     - +10.9
     - 386.3 (54.9)
     - 353.5
   * - 2 (control)
     - None. Final DEF checksum 35f5ea54 equals the release run's
     - 5,640
     - 26,011
     - 21.7%
     - +10.2
     - +10.4
     - 377.3 (42.3)
     - 347.5
   * - 3
     - ``set spares(cells) {}``, which leaves each group's tie cell alone
     - 5,966
     - 26,307
     - 22.7%
     - +10.1
     - +11.0
     - 384.1 (46.5)
     - 349.3
   * - 4
     - Spare groups left out (``set spares(cells) {}``, and placement skips
       the groups when the list is empty)
     - 5,144
     - 25,594
     - 20.1%
     - +11.1
     - +7.8
     - 372.8 (41.9)
     - 341.0
   * - 5
     - Launching gates hung as release 1.1 hung them (the late-gate block of
       flow/common/cts.tcl as at a1f820a)
     - 5,475
     - 25,730
     - 21.3%
     - +10.1
     - +9.9
     - 380.1 (59.3)
     - 346.3
   * - 6
     - Runs 4 and 5 together
     - 5,641
     - 26,016
     - 21.7%
     - +11.1
     - +11.8
     - 373.3 (53.2)
     - 344.3
   * - 7
     - Runs 4 and 5 and the ``key_ready`` line of rtl/lpm_slice.sv as at
       a1f820a
     - 4,959
     - 25,470
     - 19.5%
     - +10.6
     - +11.0
     - 386.3 (54.9)
     - 352.3
   * - 8
     - ``key_ready`` line as at a1f820a alone
     - 5,290
     - 25,753
     - 20.5%
     - +8.2
     - +8.9
     - 468.6 (46.1)
     - 429.4

Run 8's netlist is release 1.1's, checksum for checksum, so the package's
new Ping constants change nothing in the slice. Its tree came out 90 ps
later than the control's, another sign of how far a small change of the
netlist moves this tree.

Commit copy
-----------

Launch after capture is the mean, over the 80 entries, of the shadow
registers' arrival less that of the active boundary registers that they
feed, fast corner, routed, no derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Launch after capture (ps)
     - Copy hold cells
     - Shadow hold cells
     - Total
   * - 1, release 1.1
     - 12.1
     - 770
     - 648
     - 4,719
   * - 2, control
     - 2.9
     - 1,970
     - 635
     - 5,640
   * - 3
     - 4.6
     - 1,955
     - 686
     - 5,966
   * - 4
     - 8.0
     - 1,394
     - 739
     - 5,144
   * - 5
     - 7.5
     - 1,357
     - 714
     - 5,475
   * - 6
     - 7.9
     - 1,792
     - 798
     - 5,641
   * - 7
     - 12.4
     - 962
     - 682
     - 4,959
   * - 8
     - 7.3
     - 1,476
     - 524
     - 5,290

Tries at a fix
--------------

Each try changes the late-gate block of flow/common/cts.tcl and was built
on the control (run 2) and, where a second run is listed, on run 4.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Launch after capture (ps)
     - Copy hold cells
     - Shadow hold cells
     - Total
     - Hold, fast (ps)
   * - 9
     - Aim 6 ps after the active registers' mean (``set cts(late_gate_lag) 6``)
     - 9.4
     - 1,452
     - 797
     - 5,492
     - +9.9
   * - 10
     - Aim 12 ps after it (``set cts(late_gate_lag) 12``)
     - 18.4
     - 809
     - 1,027
     - 5,520
     - +11.5
   * - 11
     - Run 10 on run 4
     - 44.0
     - 669
     - 1,745
     - 6,553
     - \-25.4
   * - 12
     - Keep a round whose registers launch at or after the aim before a
       nearer early one
     - 3.3
     - 1,841
     - 616
     - 5,643
     - +10.5
   * - 13
     - Run 12 on run 4
     - 10.6
     - 1,409
     - 835
     - 5,403
     - +11.1
   * - 14
     - One gate a tree buffer where the reach allows
     - 6.4
     - 3,034
     - 868
     - 7,318
     - +9.2

A later aim takes the copy back to release 1.1's count, but the cells move
to the shadow registers' own inputs (scan hops from the active registers
and the write path), and the gates that find no buffer near the later aim
are hung far from it. In run 11 the gates missed by up to 102 ps, and the
slice failed hold at the fast corner by 25.4 ps. With one gate a buffer, the
shadow registers launched from 54 ps after to 40 ps before their active
registers.

Fix for the next base
---------------------

The next base should keep release 1.3's gate placement, spare groups, port
buffers and lookup reset fix, and take none of the tree changes tried here.
No one of the four changes is the cause, and no try lowered the total by
more than 148 cells, well inside the 822 cells that separate runs 3 and 4.
The cause to record against release 1.1's target is the commit copy, whose
hold margin depends on where the 80 launching gates land. A rule that puts
the shadow registers 10 to 15 ps after the active registers in every build,
with a bound on each gate's miss, would take about 1,100 cells off the copy,
as runs 1 and 10 show, though run 10 moved 400 of them onto the shadow
registers' inputs. It needs runs of its own before a base takes it.

Not run
-------

The sign-off command, flat timing, scan shift and the floorplan check did
not run on any of these builds, and the top was not built on any slice but
the control's. Run 4's place.tcl guard is a script change, since the
settings alone leave each group's tie cell (run 3). The figures of runs 9
to 14 are one build each, and runs 3 and 4 show that a single build of the
slice can move its hold count by 822 cells.
