Slice port register skew
========================

The sign-off command gives two clock figures for ``lpm_slice``. The clock
skew is the spread of the ``lookup_clk`` arrivals at all 8,817 registers.
The port register skew is the largest distance between a port register's
arrival and the mean of all registers. A port register is one that an input
port reaches or one that launches to an output port. There are 356 in
``func`` and 371 in ``shift``. Every arrival is taken midway between the
early and the late path at one corner. The command holds the port registers
to 34.5 ps of the mean in ``func`` (5% of 690 ps) and to 250 ps in
``shift``. It sets no limit on the slice's clock skew, because the plan's
30 ps limit applies to the top (band registers and slice clock pins). From
release 1.0 to release 1.1 the clock skew rose from 31.3 to 44.5 ps and the
port register skew from 11.0 to 27.5 ps.

Cause
-----

Neither rise is at the update port. At the slow corner of release 1.1 the
``upd_*`` and ``rst_n`` input registers are clocked from 6.2 ps before to
3.3 ps after the mean. In release 1.0 they ranged from 8.9 ps before to
3.6 ps after. The port register that sets the 27.5 ps is the head of scan
chain 4. In ``func`` the scan inputs keep the update budget so that every
chain head is timed, and this makes the 16 chain heads port registers:

.. code-block:: text

   1.1  port_skew/func/SS/lookup_clk: 0.02752 ns (at most 0.0345), u_index.shadow[50].root_q[1]$_DFF_P_/CLK at 0.3765, mean 0.3489; 0 of 356 port registers over
   1.0  port_skew/func/SS/lookup_clk: 0.010897 ns (at most 0.0345), u_result.result_next_hop[9]$_SDFF_PP0_/CLK at 0.3754, mean 0.3645; 0 of 356 port registers over
   1.0  port_skew/shift/SS/lookup_clk: 0.010991 ns (at most 0.25), u_level5.read_tag[13]$_DFF_P_/CLK at 0.3755, mean 0.3645; 0 of 371 port registers over

Two changes of release 1.1 put a late index shadow register at that
place:

* The scan chains are now ordered by clock leaf (c0c7179). This changed the
  heads of chains 0, 1, 3, 4, 6, 7, 8 and 9. The head of chain 4 was
  ``u_index.active_root[439]``, 0.7 ps before the mean. It is now
  ``u_index.shadow[50].root_q[1]``.
* The shadow gates are now hung with the active registers (7cb8b77). The
  hanging step put 23 of the 80 shadow-entry gates on one tree buffer,
  ``clkbuf_leaf_20_lookup_clk``, which drives nothing else. At the slow
  corner its 759 registers are clocked from 368.0 to 379.0 ps. That is 19
  to 30 ps after the mean and up to 42 ps after the active registers that
  they were aimed at (337.1 to 342.9 ps). The latest of them,
  ``u_index.shadow[49].boundary_q[20]`` at 379.0 ps, is also the latest
  register of the slice, so this buffer sets the clock skew too.

The 23 gates load the buffer's stage to 34.7 ps at the slow corner. Its
neighbour ``clkbuf_leaf_21_lookup_clk`` drives one gate and takes 18.1 ps.
The hanging step reads each tree buffer's arrival once, before any gate is
hung, and judges every candidate by that arrival. It therefore cannot see
a buffer slow down as gates pile onto it. The stage's log reported misses
within 7.2 ps:

.. code-block:: text

   flow: lpm_slice 07_cts: round 2: 80 launching gates hung for capture at 377.7 ps, missed by -7.2 to 6.8 ps

The clock tree stage's own database (``07_cts.odb``) was timed with the
stage's placement estimate and clock wires on M5. Even there, the 759
registers under ``clkbuf_leaf_20_lookup_clk`` reach 376.9 to 390.4 ps,
against a mean of 350.1 ps for the active registers. The log's 377.7 ps is
a late arrival, while the figures here are midway arrivals, as sign-off
takes them. The miss therefore comes from the tree stage and was not
caused by routing.

The other changes of release 1.1 did not raise either figure:

* Leaf clusters of 40 registers within 60 um (146dc24) shortened the tree
  from 14 cells to 12 or 13 at the ``upd_*`` registers. They lowered the
  mean slow-corner arrival from 364.5 to 348.9 ps. Without the index
  shadow registers, the spread is 28.2 ps, against 30.4 ps in release 1.0.
* The SRAM gates aimed at their launching registers (460485f) move only
  the macros' clocks. Neither figure counts a macro.
* The RVT swap after routing (52ed1b2, 955a560) keeps every tree cell at
  its threshold. It moved 8,083 registers to RVT, whose clock pin is 3%
  lighter (0.448 fF against 0.462 fF). Its effect was not timed on its
  own.

Figures
-------

All arrivals are in ps at the slow corner unless the row names another
corner. Offsets are measured from the mean of all registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (440df2a)
     - Release 1.1 (a1f820a)
   * - Clock skew (command)
     - 31.3
     - 44.5
   * - Port register skew (command), slow / typical / fast
     - 11.0 / 9.8 / 9.4
     - 27.5 / 21.2 / 18.7
   * - Mean register arrival, slow / typical / fast
     - 364.5 / 276.3 / 226.4
     - 348.9 / 264.6 / 217.2
   * - Earliest register
     - 352.3, ``u_index.shadow[8].boundary_q[7]``
     - 334.5, ``u_copy_1.out_data[14]``
   * - Latest register
     - 383.6, ``u_copy_4.part[3].data_q[6]``
     - 379.0, ``u_index.shadow[49].boundary_q[20]``
   * - Spread without the 2,640 index shadow registers
     - 30.4
     - 28.2
   * - ``upd_*`` input registers (143), slow
     - 355.6 to 368.1, 14 cells deep, 12 leaves
     - 343.2 to 352.2, 12 or 13 cells deep, 11 leaves
   * - ``upd_*`` input registers, fast
     - 221.5 to 228.6
     - 211.8 to 219.1
   * - Active boundary and root registers
     - 359.4 to 366.5
     - 337.1 to 342.9
   * - Index shadow registers
     - 352.3 to 364.7
     - 335.1 to 379.0
   * - Most shadow gates on one tree buffer
     - 12
     - 23
   * - Head of chain 4
     - ``u_index.active_root[439]``, 363.8 (-0.7)
     - ``u_index.shadow[50].root_q[1]``, 376.4 (+27.5)

Port budget margins
-------------------

The table gives the margin left at release 1.1 in each budget of the plan
(section Budgets). The setup slack is what remains of the slice's share at
the slow corner. The hold slack is the worst over the three corners.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget in the slice (SDC delay)
     - Setup slack
     - Hold slack
     - Registers from the mean, slow
     - Limit from the mean
   * - ``key_*`` in
     - 315 ps (375 ps)
     - +31.6 ps
     - +13.8 ps, fast
     - -9.0 to +4.3 ps
     - 34.5 ps
   * - ``key_ready`` out
     - 315 ps (375 ps)
     - +119.3 ps
     - +67.8 ps, fast
     - +1.0 ps
     - 34.5 ps
   * - ``result_*`` out
     - 325 ps (365 ps)
     - +110.7 ps
     - +49.8 ps, fast
     - -3.5 to -1.6 ps
     - 34.5 ps
   * - ``upd_*``, ``rst_n`` in
     - 290 ps (400 ps)
     - +37.2 ps
     - +13.4 ps, fast
     - -6.2 to +3.3 ps
     - 34.5 ps
   * - ``scan_in`` in ``func`` (chain heads)
     - 290 ps (400 ps)
     - +28.2 ps
     - +13.8 ps, fast
     - -9.4 to +27.5 ps
     - 34.5 ps
   * - ``scan_*`` in ``shift``
     - 3.5 ns (1.5 ns)
     - +3,238 ps in, +2,325 ps out
     - +13.8 ps in, +79.5 ps out
     - at most 27.5 ps
     - 250 ps

The port register skew leaves 7.0 ps of its 34.5 ps limit at the slow
corner, 13.3 ps at typical and 15.8 ps at fast. All of that margin is used
by the head of chain 4. The next port registers are ``u_index.shadow[4]``
at +11.5 ps (chain 8, whose gate shares ``clkbuf_8_7__f_lookup_clk`` with
three other shadow gates) and ``index_key_s1[36]`` at -9.0 ps. The late
head costs no hold. ``scan_in[4]`` into it keeps +20.4 ps of hold at the
fast corner, against +22.1 ps into the release 1.0 head. Its setup fell
from +41.6 to +29.4 ps at the slow corner.

Release 1.0 had slacks of +25.9 ps (key), +21.6 ps (update) and +18.1 ps
(scan heads) at the slow corner, and hold slacks of +16.0, +15.8 and
+16.9 ps at the fast corner.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Gives
   * - Release 1.1 sign-off (Release 1.1 record)
     - a1f820a
     - ``make signoff`` from a clean clone
     - Both 1.1 figures, the port register lists and the port slacks
   * - Release 1.0 rebuilt
     - 440df2a (layout inputs of aeec3d2)
     - ``make route-slice finish-slice THREADS=4`` in a clean clone, then
       ``signoff run signoff/lpm_slice.toml --only clocks -j 4``
     - Both 1.0 figures and its port slacks. ``final.odb`` and
       ``final.v`` are byte-equal to the release 1.0 hand-off, and the
       clocks run repeats the recorded 31.3 and 11.0 ps
   * - Arrival tables
     - both
     - An OpenROAD session of each corner on the database and parasitics
       that each sign-off run extracted, with
       ``constraints/lpm_slice_func.sdc``. Arrivals are taken as sign-off
       takes them, and each clock pin is traced back to the port
     - Per-register arrival, leaf, depth and gates. Means and extremes
       match the command to 0.01 ps
   * - Tree stage
     - both
     - The same trace on ``07_cts.odb`` in the router, with the placement
       estimate and clock wires on M5
     - Arrivals before routing

Not checked
-----------

No fix was tried. A fix could re-measure the tree buffers in each round of
the hanging step, cap the gates that one buffer takes, or keep a late
shadow register from heading a chain. The top's flat timing and its
band-to-slice skew were not re-run for this record. The effect of the RVT
swap on the tree was not timed on its own, and the macros' clock arrivals
were not compared. The arrival tables came from sessions that are not part
of the project, and only their results are recorded here.
