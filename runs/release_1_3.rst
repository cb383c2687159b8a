Release 1.3
===========

Release 1.3 is a new base of both levels, built from RTL at all layers. It
has the Ping command in its RTL, model and bench, takes no key at the edge
at which a lookup reset reaches the slice (design review P9), and places
spare cell groups in both levels (the plan, section Release 1.3). One
``make signoff`` from a clean clone of commit b7ef137, with an empty build
folder, ran from 18:00 to 19:33 (93 minutes at 8 threads). The slice is
signed off. The top is not: sign-off failed its ``clocks`` check on clock
edges, and the cell-class step failed the top's hold share of the
project's own target. Both misses stand in signoff/pending.

.. code-block:: text

   signoff: PASS routed, 298 s
   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: PASS signoff-slice, 750 s
   FAIL  clocks       11 of 13 items passed, 3804 s
           fail slew/func/TT: 70.702 ps (at most 60), u_command_fifo.g_entry[30].entry_value[113]$_DFF_P_/CLK; 82 of 5248 pins over
   SIGNOFF FAIL lpm_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: FAIL signoff-top, 4337 s
   signoff: PASS floorplan, 14 s
   signoff: PASS scan-shift, 24 s
   signoff: PASS flat-timing, 53 s
   signoff: PASS targets, 59 s
   FAIL lpm_top hold_share_pct 14.7 (limit 12)
   signoff: FAIL cell-classes, 17 s
   signoff: PASS xcheck, 1 s
   signoff: 8 passed, 2 failed

The lock check compared the locked limits with the reference copy beside
the clone. runs/signoff.csv is as the run recorded it. ``make handoff`` in
that clone wrote both levels' views and passed its view check, 7 of 7, but
the top it hands off is not signed off. ``signoff run --release`` was not
run for release 1.3. The memory macro table in the integration notes is
still release 1.1's; the hand-off's table of this run was not taken in.

Clock edges at the top
----------------------

The 82 pins lie behind five leaf buffers of the ``host_clk`` tree, four of
them below the command FIFO's entry gates, each driving 20 to 29
registers. The buffers' own output edges are 22 to 26 ps at the typical
corner, and their clusters span about 50 x 50 um, so the wire takes the
far registers' edges to 70.7 ps. The top's tree has no cluster limits of
its own (the slice's are 40 registers within 60 um), and release 1.1's
tree of the same settings passed. A cluster diameter for the top's tree is
the likely fix; it was not tried, because a whole sign-off of the top
takes 72 minutes and the session had no room for another. The flow's own
probe had checked the edges of ``lookup_clk`` registers only (56.8 ps
worst).

Release 1.2 against 1.3
-----------------------

Release 1.2's figures are those of its release run (runs/release_1_2.rst):
release 1.1's slice and the ECO's top. Cell classes come from
``checks/cell_classes.py`` on the final DEFs, band skew from the project's
target check, and the rest from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - FAIL (``clocks``)
   * - Setup slack, slow corner (ps)
     - +16.9
     - +17.5
     - +22.8
     - +23.6
   * - Hold slack, fast corner (ps)
     - +11.0
     - +9.3
     - +3.7
     - +5.7
   * - Flat timing, setup / hold (ps)
     - \-
     - \-
     - +10.6 / +3.8
     - +10.2 / +5.8
   * - Band clock skew, slow corner (ps)
     -
     -
     - 23.0
     - 18.5
   * - Placed cells
     - 25,230
     - 26,179
     - 16,162
     - 16,971
   * - Spare cells (share)
     - none
     - 168 (0.64%)
     - none
     - 252 (1.48%)
   * - Hold-fixing cells (share)
     - 18.7%
     - 21.5%
     - 10.2%
     - 14.7%
   * - SLVT cells
     - 1.0%
     - 1.9%
     - not recorded
     - 15.5%
   * - Slice register clock arrival, slow (ps)
     - 348.9
     - 343.4
     -
     -
   * - Leakage, whole level (mW, estimate)
     - 2.60
     - 2.60
     - 0.58
     - 0.59
   * - Cell leakage, typical corner (uW)
     - 14.8
     - 16.8
     - 57.2
     - 67.1
   * - Static IR drop
     - 0.55%
     - 0.28%
     - 1.37%
     - 1.47%
   * - Mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Release 1.2's slice is release 1.1's. Cell leakage comes from ``make
leakage`` on a build of the same flow in a scratch folder, whose top and
slice reproduced the release run's slack figures. The slice's hold share
rose with the new clock tree of its launching gates; the top's with the
Ping command's registers, which now carry hold buffers of their own.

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

The skew is below release 1.2's 23.0 ps but not back at release 1.1's
10.6 ps. At the slow corner with derates, the band's ungated leaves end
506.6 to 523.8 ps as the tree builder leaves them, and the registers of two
gates (entries 5 and 7) come at 522.8 to 526.1 ps, about 10 ps after the
other gates'. The balance can only delay, so it cannot bring a late gate
back, and the tree builder gives no control of a single branch's delay.

SLVT share
----------

Several of these builds took the top to 31 to 36% SLVT cells, against its
target of 28%. The router's setup repair sizes every cell of the design
together once any end fails before detailed routing, and after one
failing end in global route it swapped about 1,900 cells to SLVT. The top's
global route stage now sizes only the cells of failing paths (the hook
listed in tools/README.rst), which gave the kept build 15.5% SLVT cells at
the same slack.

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
* The broken bench copy ``ready_rise_limit`` was no longer caught by the
  resets run of seed 1, in which ``host_rx_tready`` never rises as late as
  edge 9 after a release. It now runs with seed 2, where it does.

Other runs
----------

* CI from a clean clone of commit c522a37, the release run's flow with
  later documents: 16 of 16 steps in 18.5 minutes.
* The bench with the back-to-back reset case (commit a675295), which the
  release run's commit has: sign-off's ``bench``, ``coverage`` and
  ``mutants`` checks passed at both levels, 29 of 30 and 20 of 20 mutants
  caught, the same survivors as release 1.1.
* The design review of the changes is in doc/design_review.rst, section
  Release 1.3 review; R8 (spare registers far from the top's clock leaves)
  and R9 (no metal-only ECO stage) stay open.
