Release 1.3
===========

Release 1.3 is a new base of both levels, built from RTL at all layers. It
has the Ping command in its RTL, model and bench, takes no key at the edge
at which a lookup reset reaches the slice (design review P9), and places
spare cell groups in both levels (the plan, section Release 1.3), with the
top's spare registers among its band registers (design review R8). A
metal-only ECO stage maps the next change onto the spares (design review
R9, runs/metal_eco.rst).

Release run
-----------

One ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a clean clone of
commit 62ca35b (the layout of 6417381 with the record of its clean run,
section Spare registers in the band, and the metal-only ECO stage, which
the layout does not read), with an empty build folder, ran from 02:49 to
04:14 (85 minutes at 8 threads) and gave SIGNOFF PASS for both levels,
with every own check passing. Each level's sign-off in it was a
``signoff run --release``, with the release bars applied and no item
allowed to stay open; the ``record`` check of each compared its figures
with runs/signoff.csv, which holds those of the clean run of 6417381, and
found each within its tolerance.

.. code-block:: text

   signoff: PASS routed, 260 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: PASS signoff-slice, 831 s
   PASS  slack        36 of 36 items passed, 3029 s
   PASS  clocks       13 of 13 items passed, 3642 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: PASS signoff-top, 3845 s
   signoff: PASS floorplan, 9 s
   signoff: PASS spare-clock-reach, 7 s
   signoff: PASS scan-shift, 24 s
   signoff: PASS flat-timing, 50 s
   signoff: PASS targets, 43 s
   signoff: PASS cell-classes, 26 s
   signoff: PASS xcheck, 1 s
   signoff: 11 passed, 0 failed

The lock check compared the locked limits with the reference copy beside
the clone. The final DEFs of both levels have the same checksums as those
of the clean run of 6417381 and of the scratch build on which the
metal-only ECO's test change ran (runs/metal_eco.rst); the slice's are
also those of the first release layout. The pictures of the routed levels
and of the spare groups (``make routed``) are the run's. ``make handoff``
in the same clone wrote both levels' views, and its view check passed, 7
of 7; ``make macro-table`` with the tree clean again wrote the memory
macro table of the integration notes.

Spare registers in the band
---------------------------

The first release layout (commit 7512e91, below) covered the top's free
rows with 21 alike groups at a reach of 85 um. None stood in the band,
where every top register and clock leaf stands, and its 42 spare
registers stood 4.1 to 597 um from the nearest clock leaf, 2 of them
within the Ping ECO's 40 um (design review R8). Commit 6417381 gives the
top two kinds of group (the plan, section Spare cells): 6 whole groups
cover the band's globally placed flip-flops at a register reach of 30 um
and join the band's region group, and 19 groups of the gates alone cover
the remaining rows at 85 um. The slice is unchanged, file for file.

``make signoff`` from a clean clone of 6417381, with an empty build folder,
ran from 01:16 to 02:44 (88 minutes at 8 threads) and passed 11 of 11
steps, the new ``spare-clock-reach`` step among them. It recorded its
figures in runs/signoff.csv (commit 62ca35b):

.. code-block:: text

   signoff: PASS routed, 246 s
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: PASS signoff-slice, 643 s
   SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: PASS signoff-top, 4204 s
   PASS spares:count: 262 spare cells in 25 groups, 1.93% of 13594 placed standard cells, at most 2%
   PASS spares:groups: 6 whole groups of 11 cells, 19 gates groups of 9 cells, each with a TIELOx1_ASAP7_75t_L, no stray spare instance
   PASS spares:reach: 72587 row points every 4 um, the worst at (24.0, 317.12) um is 82.6 um from group 8, at most 85
   PASS spares:register_reach: 5248 flip-flops in band, the worst, u_command_fifo.packet_start[3]$_DFFE_PP_, is 29.8 um from a whole group's centre, at most 30
   flow: lpm_top spare_clock_reach: 12 spare registers, 305 leaves: nearest leaf 2.0 to 15.3 um, 12 within 40 um
   signoff: PASS spare-clock-reach, 9 s
   signoff: 11 passed, 0 failed

The top's 12 spare registers now stand 2.0 to 15.3 um from the nearest
clock leaf, and the slice's 28 stay 1.2 to 7.7 um from one. The top has
fewer spare registers (12, against 42) and more spare gates (225, against
210): no register may stand outside the band, so the groups there hold the
gates alone. The table below gives the top's figures of both layouts. The
spare groups in the band moved the band's cells, and with them its tree:
band skew rose from 13.1 to 19.9 ps at the slow corner (section Band clock
skew).

.. image:: lpm_top_spares.png
   :width: 600

.. image:: lpm_slice_spares.png
   :width: 600

The pictures (``make spare-pictures``, flow/spare_picture.py) mark each
spare group of the placed level: red with registers, orange with the gates
alone, each within a circle of its reach (the top's whole groups within
the register reach of 30 um, drawn darker), over the placed cells in grey
and the macros and partitions in blue.

The first release layout
------------------------

Release 1.3's first layout was signed off as a release before design
review R8's fix. One ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a
clean clone of commit 7512e91, with an empty build folder, ran from 22:32 to 00:08
(96 minutes at 8 threads) and gave SIGNOFF PASS for both levels, with
every own check passing. Each level's sign-off in it was a ``signoff run
--release``, with the release bars applied and no item allowed to stay
open; the ``record`` check of each compared its figures with
runs/signoff.csv, which holds those that the clean run of d123ec2 recorded
(see below), and found each within its tolerance.

.. code-block:: text

   signoff: PASS routed, 307 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: PASS signoff-slice, 719 s
   PASS  slack        36 of 36 items passed, 2859 s
   PASS  clocks       13 of 13 items passed, 3832 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: PASS signoff-top, 4596 s
   signoff: PASS floorplan, 11 s
   signoff: PASS scan-shift, 28 s
   signoff: PASS flat-timing, 54 s
   signoff: PASS targets, 54 s
   signoff: PASS cell-classes, 16 s
   signoff: PASS xcheck, 1 s
   signoff: 10 passed, 0 failed

The lock check compared the locked limits with the reference copy beside
the clone. ``make handoff`` in the same clone, with a clean tree, wrote
both levels' views and a memory macro table, and its view check passed, 7
of 7. The pictures and the macro table of that run have since been
replaced by those of the release run above.

The layout is the same, file for file, as that of commit d123ec2, whose
clean-clone ``make signoff`` (86 minutes) is the second run below: the
final DEFs of both levels have the same checksum in both build folders.

``make spare-clock-reach`` on those databases put the top's 42 spare
registers 4.1 to 597.2 um from the nearest clock leaf, 2 of them within
the Ping ECO's 40 um.

Earlier runs of the release
---------------------------

The first ``make signoff`` from a clean clone, of commit b7ef137, ran from
18:00 to 19:33 (93 minutes at 8 threads). The slice was signed off. The
top was not: sign-off failed its ``clocks`` check on clock edges, and the
cell-class step failed the top's hold share of the project's own target.

.. code-block:: text

   signoff: PASS routed, 298 s
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: PASS signoff-slice, 750 s
   FAIL  clocks       11 of 13 items passed, 3804 s
           fail slew/func/TT: 70.702 ps (at most 60), u_command_fifo.g_entry[30].entry_value[113]$_DFF_P_/CLK; 82 of 5248 pins over
   SIGNOFF FAIL lpm_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: FAIL signoff-top, 4337 s
   FAIL lpm_top hold_share_pct 14.7 (limit 12)
   signoff: FAIL cell-classes, 17 s
   signoff: 8 passed, 2 failed

The second, from a clean clone of commit d123ec2 with the fix below, ran
from 20:57 to 22:23 (86 minutes). Both levels passed every item, and every
own check passed, but the top's verdict was still FAIL, because its
pending row for the clock edges had nothing left under it:

.. code-block:: text

   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       13 of 14 items passed, 3270 s
           fail pending/slew/*/TT: nothing fails under the pending row lpm_top:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL lpm_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: PASS cell-classes, 16 s
   signoff: 9 passed, 1 failed

The row and the hold share's row left signoff/pending (commit d65428d),
and the release run followed.

Clock edges at the top
----------------------

The 82 pins of the first run lay behind five leaf buffers of the
``host_clk`` tree, whose registers stood within 7 x 5 to 23 x 17 um. The
buffers themselves did not: none of the top's 476 tree buffers stood in
the band, and the leaf buffers of the band's registers stood in the
channel just below it (y = 258.7 to 260.8 um), the five 45 to 110 um from
the registers that they clocked, with 95 to 133 um of wire on each leaf
net. The tree builder places its buffers only outside a fence
whose group they don't join, and the band is such a fence, put in at the
floorplan to hold the top's cells in the band through placement. The
flow's own probe had read the edges of ``lookup_clk`` registers only.

The top now releases the fence once the trunk has read it and before the
tree builder runs (``cts(release_fences)`` in the top's settings; the
plan, section Clock distribution). On the same sources in a scratch build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fence held (run of b7ef137)
     - Fence released (d123ec2)
   * - Worst ``host_clk`` register clock edge, typical (ps, own probe)
     - 72.7
     - 24.7
   * - Worst clock edge of any register, typical (ps, sign-off)
     - 70.7
     - 45.5 (a response FIFO gate's leaf)
   * - ``host_clk`` skew after the tree, slow / fast (ps)
     - 83.4 / 72.6
     - 19.3 / 15.0
   * - Band skew after the tree, slow / fast (ps)
     - 31.0 / 34.4
     - 16.5 / 18.7
   * - Hold-fixing cells of the top
     - 2,500 (14.7%)
     - 1,474 (9.3%)
   * - Placed cells of the top
     - 16,971
     - 15,820

The slice's word bus fence was released in a first try too. Its tree's
skew fell from 42.3 to 31.8 ps, but its hold-fixing cells rose from 5,640
to 5,996 and its hold slack from the ECO fell from 10.4 to 7.8 ps, with no
clock limit missed before, so the slice keeps its fence through the tree.

Releases 1.1, 1.2 and 1.3
-------------------------

Release 1.2's slice is release 1.1's, so the slice has two columns.
Release 1.1's and 1.2's figures are those of their release runs
(runs/release_1_1.rst, runs/release_1_2.rst). The top's 1.3 figures are
those of the clean run of 6417381 (the release layout) and, for the first
layout, of the release run of 7512e91; the slice's are the same in both.
Cell classes come from ``checks/cell_classes.py`` on the final DEFs, band
skew from the project's target check, cell leakage from ``make leakage``
(on a scratch build of 6417381 whose final DEFs have the clean run's
checksums, and for the first layout on the run of d123ec2, whose databases
are its release run's), and the rest from the sign-off command. Power and
leakage rest on the memories' Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.3
     - Top 1.1
     - Top 1.2
     - Top 1.3, first layout
     - Top 1.3
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS (release bars)
     - PASS (release bars)
   * - Setup slack, slow corner (ps)
     - +16.9
     - +17.5
     - +23.8
     - +22.8
     - +24.3
     - +23.4
   * - Hold slack, fast corner (ps)
     - +11.0
     - +9.3
     - +6.1
     - +3.7
     - +5.8
     - +5.9
   * - Flat timing, setup / hold (ps)
     - \-
     - \-
     - +10.6 / +6.4
     - +10.6 / +3.8
     - +10.2 / +5.8
     - +10.2 / +5.8
   * - Band clock skew, slow corner (ps)
     -
     -
     - 10.6
     - 23.0
     - 13.1
     - 19.9
   * - Placed cells, spares left out
     - 25,230
     - 26,011
     - 15,873
     - 16,162
     - 15,568
     - 15,712
   * - Spare cells (share of placed cells)
     - none
     - 168 (0.64%)
     - none
     - none
     - 252 (1.59%)
     - 262 (1.64%)
   * - Hold-fixing cells (share, spares left out)
     - 4,719 (18.7%)
     - 5,640 (21.7%)
     - 1,609 (10.1%)
     - 10.2%
     - 1,474 (9.5%)
     - 1,450 (9.2%)
   * - SLVT cells
     - 248 (1.0%)
     - 487 (1.9%)
     - 1,439 (9.1%)
     - not recorded
     - 1,963 (12.4%)
     - 1,605 (10.0%)
   * - Slice register clock arrival, slow (ps)
     - 348.9
     - 343.4
     -
     -
     -
     -
   * - Worst register clock edge, typical (ps)
     - not recorded
     - 28.4
     - not recorded
     - not recorded
     - 45.5
     - 41.7
   * - Power outside the macros (mW, estimate)
     - 11.02
     - 10.74
     - 6.67
     - not recorded
     - 6.12
     - 6.34
   * - Leakage, whole level (mW, estimate)
     - 2.60
     - 2.60
     - 0.58
     - 0.58
     - 0.59
     - 0.57
   * - Cell leakage, typical corner (uW)
     - 14.8
     - 16.8
     - 57.2
     - not recorded
     - 70.5
     - 55.5
   * - Static IR drop (estimate)
     - 0.55%
     - 0.28%
     - 1.37%
     - 1.37%
     - 1.37%
     - 1.37%
   * - Mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Release 1.1's own targets ask that hold-fixing cells, placed cells, cell
leakage and power outside the macros stay within 5% of release 1.1's,
spares left out, or have a recorded cause:

* Slice placed cells, +3.1%, and power outside the macros, -2.5%: within.
* Slice hold-fixing cells, +19.5%: missed, and the cause is not isolated
  by a run of its own. Of the slice's tree, only the placing of the
  index's launching gates changed since release 1.1 (each gate now keeps
  the round in which it came nearest its aim); the hold picture below
  gives where the ends lie now.
* Slice cell leakage, +13.5%: the 487 SLVT cells leak 5.0 of the 16.8 uW
  (release 1.1: 248 SLVT cells).
* Top placed cells, -1.0%, hold-fixing cells, -9.9%, power outside the
  macros, -4.9%, and cell leakage, -3.0%: within, or better. The first
  layout's top cell leakage was 23% over release 1.1's, from 1,963 SLVT
  cells that leaked 44.1 of its 70.5 uW; the release layout's 1,605 SLVT
  cells leak 27.7 of 55.5 uW. Timing repair before detailed routing
  chooses them, and the ECO's threshold recovery swaps back only cells
  with 25 ps or more in hand, so the count follows the layout.

The spares are in the whole level's leakage and power, whose other cells
dwarf them: 262 and 168 low-Vt cells of a few nanowatts each.

Band clock skew
---------------

With the Ping command synthesized with the rest, the response FIFO's eight
entry gates clock 36 registers each. The tree builder gave every gate its
own level of leaf buffers, and the first all-layer build clocked those
registers 37 ps after the band's ungated registers at the slow corner
(band skew 37.2 ps, against the target of 30 ps). The runs that led to the
fix, each a build of the top from its floorplan with the project's target
check on the final database (flat timing and clock edges where noted):

.. list-table::
   :header-rows: 1

   * - Tree of the band
     - Band skew, slow corner
     - Finding
   * - As built (gates with leaf buffers)
     - 37.2 ps
     - The gated leaves 37 ps after the ungated ones
   * - Gates hung on earlier tree buffers, by the slice's rule
     - 49.6 ps
     - All eight gates joined one buffer, whose load then moved them
   * - Gates (``ICGx2``) as leaves of the tree
     - not judged
     - The gates' registers 35 ps before the ungated ones
   * - ``ICGx2`` leaves, every early leaf delayed to the latest, after the
       tree and again in the ECO
     - 18.7 ps
     - Sign-off's ``clocks`` check failed the gates' registers at 140 ps
       clock edges (limit 60 ps, typical corner), and its ``electrical``
       check found ``host_rst_n`` without its buffer
   * - ``ICGx8DC`` leaves, every early leaf delayed to the latest
     - 21.4 ps
     - Flat timing failed the result ports by 8.6 to 11.2 ps: the delayed
       leaves had moved the band's registers about 20 ps after the slices'
   * - ``ICGx8DC`` leaves, only the gates balanced to the mean of the others
     - 18.5 ps
     - Kept; the gates came 4 to 17 ps late, so no buffer was added

With the band's fence held through the tree, the last of these gave
18.5 ps in the first run: the band's leaf buffers stood in the channel
below the band, and the registers of two gates (entries 5 and 7) came
about 10 ps after the other gates'. With the fence released (section
Clock edges at the top) the leaves stand among their registers, and the
release run's band skew is 13.1 ps at the slow corner, 13.9 ps at the
typical and 14.7 ps at the fast one, without derates (target 30 ps;
release 1.1: 10.6 ps, 1.2: 23.0 ps). The earliest band registers are
those of a response FIFO gate's leaf and the latest those of an ungated
leaf; the leaf balance added no buffer, since no gate came a whole delay
buffer early. The slices' clock pins stand within 2.8 ps of each other.

In the release layout, with six whole spare groups and two groups of gates
in the band, the band skew is 19.9 ps at the slow corner, 18.0 ps at the
typical and 16.9 ps at the fast one (841 registers, late insertion 487.7
to 507.6 ps at the slow corner), still under the target of 30 ps and
below release 1.2's 23.0 ps, but 9.3 ps above release 1.1's. The groups
take 92 cells among the band's registers, and the tree builder clusters
the leaves anew around them; no run of its own isolated which leaves
moved.

Hold paths by class
-------------------

``make hold-picture`` on the first layout's release databases (one corner a session,
extracted parasitics), ends with up to 50 ps of hold slack, by class, and
the worst slack:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Scan hop
     - Data input
     - Macro pin
     - Port input
   * - Slice, fast
     - 8,714, worst +10.4 ps
     - 4,281, +12.9 ps
     - 747, +17.2 ps
     - 322, +5.6 ps
   * - Slice, slow
     - 376, +25.1 ps
     - 33, +34.1 ps
     - none
     - 92, +15.5 ps
   * - Top, fast
     - 5,230, +5.8 ps
     - 1,260, +16.4 ps
     - 134, +18.9 ps
     - 384, +20.1 ps
   * - Top, slow
     - 4,481, +19.0 ps
     - 6, +44.9 ps
     - none
     - 19, +44.0 ps

No end is under 0 ps and none is under 5 ps; 22 scan hops of the top and
18 port inputs of the slice are under 8 ps at the fast corner. The top's
worst, at +5.8 ps (sign-off read the same), is a scan hop inside one
response FIFO entry, ``g_entry[5].entry_value[19]`` to
``entry_value[24]``, both on the same gate's leaf: launch 273.2 ps,
capture 315.3 ps, 40.5 ps of common path pessimism removed. Release 1.2's
worst, a scan hop between two entries whose leaves the ECO had loaded
(+3.7 ps), is not back in that form: the worst hop between two entries is
now ``g_entry[0]`` to ``g_entry[4]``, +18.9 ps at the slow corner and
+12.1 ps at the typical one in sign-off. The slice's worst is a port
input, ``key_data[34]`` to ``index_key_s1[82]`` (+5.6 ps in the picture,
+9.3 ps in sign-off, whose port budget differs).

The top of the release layout, on a scratch build of 6417381 whose final
DEFs have the clean run's checksums (the slice is unchanged):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Scan hop
     - Data input
     - Macro pin
     - Port input
   * - Top, fast
     - 5,230, worst +5.8 ps
     - 1,306, +19.8 ps
     - 140, +21.1 ps
     - 346, +17.9 ps
   * - Top, slow
     - 4,275, +18.4 ps
     - 5, +47.0 ps
     - none
     - 2, +44.9 ps

No end is under 0 ps; 26 scan hops are under 8 ps at the fast corner. The
worst is again a scan hop inside one response FIFO entry,
``g_entry[4].entry_value[11]`` to ``entry_value[27]`` on the same gate's
leaf (launch 275.5 ps, capture 318.7 ps, 41.9 ps of common path
pessimism removed), and release 1.2's hop between two entries is not back.

SLVT share
----------

Several of these builds took the top to 31 to 36% SLVT cells, against its
target of 28%. The router's setup repair sizes every cell of the design
together once any end fails before detailed routing, and after one
failing end in global route it swapped about 1,900 cells to SLVT. The top's
global route stage now sizes only the cells of failing paths (the hook
listed in tools/README.rst), which gave the first run's top 15.5% SLVT
cells at the same slack, the first release layout's 12.4% and the release
layout's 10.0%.

Failures on the way
-------------------

* The first timing view of the slice stopped on a spare register: the mean
  register latency read every register's clock arrival, and a spare's
  clock is tied. The view now reads the clocked registers only.
* Timing repair in the top's tree stage took out the port buffers of
  ``host_rst_n``, ``host_rx_tlast`` and ``host_rx_tvalid``. The buffers of
  the asynchronous inputs are now dont_touch from placement on, and the
  later stages buffer again any port that repair leaves bare.
* A sign-off run of an earlier slice failed ``electrical`` on ten scan
  enable pins at 340 ps against 320 ps: delay cells on the scan enable tree
  had been swapped to RVT by the ECO's leakage recovery, which could not see
  their slew under scan enable's case analysis. The swap now takes back
  every swap that drives a pin over its slew limit, read with scan enable
  free.
* A first release run, of commit bc5ea24, asked each level's sign-off for
  ``--release`` and ``--record`` together. The command refused both
  (SIGNOFF ERROR: a release compares its figures with the record and may
  not write it), so the figures of the clean run of d123ec2 were
  committed as the record and the flag became ``SIGNOFF_RUN_FLAGS``.
* The broken bench copy ``ready_rise_limit`` was no longer caught by the
  resets run of seed 1, in which ``host_rx_tready`` never rises as late as
  edge 9 after a release. It now runs with seed 2, where it does.

Other runs
----------

* CI from a clean clone of commit 62ca35b, the release run's commit: 17 of
  17 steps in 18.9 minutes, the metal-only ECO of the test change among
  them; and of commit 61b2b16, with the release records: 17 of 17 in
  15.7 minutes.
* CI from a clean clone of commit 621b79e, the release run's flow but for
  the signoff target's release switch: 16 of 16 steps in 14.7 minutes;
  and of commit 69587fd, with the release records: 16 of 16 in
  14.8 minutes.
* The bench with the back-to-back reset case (commit a675295), which the
  release run's commit has: sign-off's ``bench``, ``coverage`` and
  ``mutants`` checks passed at both levels, 29 of 30 and 20 of 20 mutants
  caught, the same survivors as release 1.1.
* The design review of the changes is in doc/design_review.rst, section
  Release 1.3 review; R8 (spare registers far from the top's clock leaves)
  is fixed by the release layout and R9 (no metal-only ECO stage) by
  ``make metal-eco`` (runs/metal_eco.rst).
