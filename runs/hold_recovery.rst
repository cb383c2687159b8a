Hold recovery
=============

Release 1.0 spent 11,896 slice cells (36.6% of 32,500) and 6,210 top cells
(30.5% of 20,407) on hold, counted by ``checks/cell_classes.py`` as
instances named ``hold<N>`` and HB1 or HB2 delay cells. This record gives
the hold picture before any repair, the causes found in it, and the fixes
in the flow's stages. Every figure comes from ``make routed`` on the named
commit, timed by ``make hold-picture`` (one corner a session) unless it is
said to come from sign-off.

Hold before repair
------------------

``make hold-picture`` times the clock tree stage's database before any
repair (``07_cts_tree.odb``) with placement estimates and the clock wires
on M5, as the stage times it. Release 1.0 (440df2a plus the picture
script), ends under 0 ps, under 8 ps, and the worst slack:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Scan hop
     - Data input
     - Macro pin
     - Port input
   * - Slice, fast
     - 1,195 / 3,370 / -25.3 ps
     - 484 / 2,239 / -10.1 ps
     - 544 / 990 / -38.8 ps
     - 309 / 316 / -35.7 ps
   * - Slice, typical
     - 544 / 1,677 / -24.8 ps
     - 7 / 776 / -2.1 ps
     - 309 / 389 / -24.4 ps
     - 183 / 245 / -23.7 ps
   * - Slice, slow
     - 48 / 650 / -20.7 ps
     - 0 / 3 / +6.0 ps
     - 3 / 71 / -0.4 ps
     - 310 / 313 / -54.1 ps
   * - Top, fast
     - 639 / 3,930 / -10.6 ps
     - 0 / 0 / +14.0 ps
     - 0 / 17 / +1.4 ps
     - 9 / 20 / -9.1 ps
   * - Top, slow
     - 3 / 76 / -1.6 ps
     - 0 / 0
     - none timed
     - 1 / 3 / -2.3 ps

Samples at the fast corner in the slice (launch clock early, capture clock
late, last shared clock cell, stages after it on each side, pessimism
removed):

.. code-block:: text

   -25.3 ps  u_copy_3.part[0].data_q[1] -> u_level3.branch_level.read_token/SI
             launch 214.6 capture 259.3 shared clkbuf_1_0__f stages 15/13 crpr -4.2 hold 5.5 data 28.7
   -10.1 ps  u_level4.access_key[4] -> u_level4.read_key[4]/D
             launch 217.1 capture 260.2 shared clkbuf_3_2_0 stages 12/11 crpr -8.5 hold 4.4 data 36.8
    -2.8 ps  u_index.shadow[15].boundary_q[6] -> u_index.active_boundary[366]/D
             launch 208.0 capture 247.6 shared clkbuf_6_0_0 stages 7/7 crpr -16.1 hold 6.4 data 35.1
   -38.8 ps  u_copy_4.part[1].data_q[22] -> u_level4.two_banks.u_bank0_low.u_macro/wd_in[54]
             launch 211.4 capture 258.2 shared clkbuf_3_2_0 stages 11/9 crpr -8.5 hold 50.0 data 57.5
   -35.7 ps  key_data[4] -> trie_key_s1[4]/D
             capture 248.0 hold 5.2

The causes, by class:

* Scan hops. The chains were stitched along a serpentine of 10 um columns
  after the first placement, so that 6,028 of 8,801 slice hops (4,359 of
  5,150 at the top) joined flops on different leaves of a tree 14 to 17
  buffers deep. A hop between one leaf's flops has about 28 ps of clock to
  output against 5.5 ps of hold and 8 ps of uncertainty, and meets hold.
* Data inputs and the index copy. The tree builder balanced every branch
  against the subtree behind the index's boundary gate (2,000 registers),
  and clocked the active registers behind it up to 40 ps after the shadow
  registers that feed them.
* Macro pins. The SRAM gates were hung 30 ps before the registers' mean,
  but the word copies' registers that launch into the macros sit behind
  gates that the tree clocks up to 35 ps before the mean. The SRAM's
  50 ps hold was then short by up to 39 ps.
* Port inputs. The port budgets count from a reference pin at the mean
  clock arrival, with the early derate on it and the late derate on the
  capturing register, so an input needs the 8 ps uncertainty, the hold
  time and about 10% of the insertion. This is the only class that misses
  at the slow corner, by derates alone. Sign-off times hold at the slow
  corner with the same derates (``hold/func/SS``), so these ends are
  repaired there too.
* Margins. The flow kept 5 ps at the tree and 8 ps (slice) or 5 ps (top)
  later, on top of the specification's 8 ps of uncertainty. At the top,
  639 scan hops were under 0 ps and 3,930 under 8 ps. The repair on the
  global routes also pads ends that meet hold whenever its margin is above
  0: it added 1,890 to 1,945 buffers for 2 to 11 failing ends.

The flow's timing removes common path pessimism (``crpr_enabled 1``, and
every report subtracts it) as sign-off's does.

Flow against sign-off
---------------------

Worst hold on the same routed databases, the flow's picture against
sign-off's ``slack`` check, in ps:

.. list-table::
   :header-rows: 1

   * - Database
     - Slow
     - Typical
     - Fast
   * - Slice, release 1.0
     - 23.0 / 24.0
     - 15.0 / 14.9
     - 10.2 (11.0 at a macro) / 8.9 (a macro input)
   * - Top, release 1.0
     - 18.6 / 17.1
     - 10.0 / 9.0
     - 6.6 / 6.2
   * - Slice, 7cb8b77
     - 25.9 / 24.0
     - 14.0 / 13.4
     - 8.9 / 6.9

Sign-off read at most 2.1 ps below the flow. The ECO keeps 4 ps in the
slice and 3 ps at the top. The tree keeps 2 ps, and the slice's global
route none (a margin just under 0), since the ECO repairs on the extracted
wires.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Slice cells, hold share
     - Top cells, hold share
   * - 440df2a
     - Release 1.0
     - 32,500, 36.6%
     - 20,407, 30.5%
   * - 146dc24
     - Leaf clusters of 40 registers within 60 um
     - 32,237
     - 19,984
   * - c0c7179, f8f96c6, 52ed1b2
     - Scan chains reordered by clock leaf, margins from the correlation,
       leakage recovery
     - 26,197, 21.7%
     - 15,903, 10.4%
   * - b36e555
     - No hold margin on the slice's global routes
     - 25,510, 19.6%
     - 16,154
   * - 7cb8b77
     - Shadow gates hung with the active registers (25,510 without)
     - 25,385, 19.2%
     - 15,737
   * - 460485f
     - SRAM gates aimed at their launching registers
     - 25,230, 18.7%
     - 15,873, 10.1%

Ends under 0 ps before repair at the fast corner, 460485f's predecessor
(7cb8b77): slice scan hops 217, data inputs 19, macro pins 599, port inputs
258; top scan hops 35, port inputs 0.

Clock insertion
---------------

The slice's register insertion at the slow corner (the flow's estimate at
the tree, mean of 8,817 registers) was 403 ps in release 1.0 and is 379 ps
with the leaf clusters. Three attempts at the project's 280 ps missed:

* The stock tree with other settings (larger buffers, sink slew 50 ps,
  skew 60 ps, wider clock wires, gate copies) stayed 14 to 19 buffers deep
  and 378 to 476 ps.
* A tree of the slice's own, built by splitting each clock net's sinks in
  halves until a group fits a leaf (20) or branch (6) buffer, with gates
  hung by arrival: 497 ps mean, 171 to 895 ps, because the upper levels
  drove long wires and hanging concentrated the gates on a few buffers.
* A trunk of the slice's own along its south rows (root, repeaters and
  eight taps of a balanced binary tree) with local trees: 429 ps mean,
  288 to 751 ps. Each trunk stage took 45 to 60 ps at the slow corner,
  since the 525 um strip routes its clock on M4 and M5 only, and the taps
  reached the tap regions' registers 250 to 275 ps after the port.

The 280 ps target stays open at 379 ps (see the release table).

Not done
--------

The port inputs (about 750 hold cells in the slice) need their capturing
registers clocked earlier than the mean, within the specification's limit
on port registers, and were not tried. The slice's global routes also add
about 4,500 slew and long-wire repair buffers at the top, which were not
examined.
