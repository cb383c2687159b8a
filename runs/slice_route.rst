Slice routing
=============

The slice is routed on M2 to M5, clocks included, with the platform's cut
of a quarter of each layer's capacity. The global route reports the
overflow of every layer and stops before detailed routing when any is left.
On the current floorplan it stops, so the slice has no detailed route, no
final database and no GDS yet.

First global route
------------------

The first global route of the clock tree's database ended with an overflow
of 121,979 tracks, almost all of it on the horizontal layers. A third of
the die asked for more tracks than it has, and the worst gcell, at (206.3,
8.0) um, for nearly ten times as many.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Capacity after the cut
     - Demand
     - Overflow
   * - M2
     - horizontal
     - 324,000
     - 172,306
     - 61,903
   * - M3
     - vertical
     - 456,922
     - 164,419
     - 278
   * - M4
     - horizontal
     - 348,804
     - 236,231
     - 59,427
   * - M5
     - vertical
     - 629,744
     - 149,808
     - 371

The cause is the floorplan, not the route settings. The macros are 42 um
tall and stand flush with the north edge of a 47.52 um strip, so the rows
under them are 5.52 um tall. The macros block M1 to M4, and M5 runs
north and south, so every wire that runs east or west past a macro must
use M2 or M4 in those 5.52 um. That is 141 M2 and 115 M4 tracks, about 190
after the platform's cut, before the supply rails and the cells' own
wiring. The placed design has far more nets than that crossing the macro
row, counted as nets with pins on both sides of a vertical line:

.. list-table::
   :header-rows: 1

   * - Line at x
     - 150 um
     - 200 um
     - 250 um
     - 300 um
     - 400 um
     - 500 um
     - 550 um
   * - Nets across it
     - 317
     - 204
     - 238
     - 162
     - 43
     - 238
     - 232

The overflow sits in the rows under the macros along the whole macro row,
and in the index's east end and the first two levels at every height. No
layer adjustment can make up a factor of two in the horizontal tracks, so
the settings were left at the platform's.

Trials of a taller strip
------------------------

To size the change, the slice was built again from its synthesized netlist
in a trial copy of the flow in which only the strip height differed, and
routed with the same settings. The width and every other floorplan setting
stayed.

.. list-table::
   :header-rows: 1

   * - Strip height
     - Rows under the macros
     - Utilization after the tree
     - Global route overflow
     - Router violations
   * - 47.52 um (current)
     - 5.52 um
     - 67.6%
     - 121,979
     - not routed
   * - 54.00 um
     - 12.00 um
     - 60.0%
     - 2,715 (3,175 after repair)
     - 1,838 after 6 rounds
   * - 56.16 um
     - 14.16 um
     - 57.1%
     - 9,274
     - not routed

At 54 um the detailed route was run on the congested global route to see
where it failed. It stopped with 1,838 violations, nearly all at the
entry of the macro row beside the index (x from 150 to 175 um, the lowest
18 um), where every net from the index turns into the rows under the
macros. At 56.16 um the placer packed the first two levels' logic into the
rows under their macros and the overflow moved there (x from 160 to 240
um). Height alone therefore does not close the slice. The floorplan must
also keep room for the nets that leave the index, for example by keeping
logic out of the rows under the first macros or by starting the macro row
further east, and the strip's 62% starting utilization and the top's 2:1
outline must be solved again with the taller strip. That change belongs to
the floorplan and is not made here.

Word bus
--------

With the holding word carried to levels 2 to 6 over the 32-bit word bus,
the slice was built again from a clean build folder on the 47.52 um strip
and routed with the same settings. The overflow fell from 121,979 to
50,539, but the slice still stops before detailed routing. The overflow
sits in the rows under the macros from x = 125 to 475 um, and 16% of the
die asks for more tracks than it has:

.. code-block:: text

   M2    319865   102812   32.14%   6 / 0 / 25054
   M4    348804   172993   49.60%   5 / 0 / 24802
   Tightest area (156.2, 5.7) (158.5, 8.0) um: 299% of what detailed
   routing can fill

The count of nets with pins on both sides of a vertical line is still
well above the roughly 190 horizontal tracks under the macros:

.. list-table::
   :header-rows: 1

   * - Line at x
     - 150 um
     - 200 um
     - 250 um
     - 300 um
     - 350 um
     - 400 um
     - 450 um
   * - Nets across it
     - 354
     - 324
     - 402
     - 273
     - 302
     - 286
     - 210

A density limit under the macro rows was then tried, together with the
north pins four tracks apart and 0.4 um long that the top needs. A
limit of 40% pushed the logic west into the index, where the overflow
spread over every height, and 70% left the overflow near its level
without a limit. A lighter cut of M2 and M4 (0.10 instead of 0.25) was
run only to size the gap and is not kept.

.. list-table::
   :header-rows: 1

   * - Run on the 47.52 um strip
     - M2
     - M3
     - M4
     - M5
     - Total
   * - North pins 2 tracks apart, no limit
     - 25,054
     - 217
     - 24,802
     - 466
     - 50,539
   * - Pins 4 tracks apart, no limit
     - 28,622
     - 218
     - 29,081
     - 423
     - 58,344
   * - Pins 4 tracks apart, limit 40%
     - 46,940
     - 234
     - 45,652
     - 394
     - 93,220
   * - Pins 4 tracks apart, limit 70% (kept)
     - 25,897
     - 271
     - 25,630
     - 473
     - 52,271
   * - Pins 4 tracks apart, no limit, M2 and M4 cut 0.10
     - 21,781
     - 132
     - 23,196
     - 331
     - 45,440

A trial copy of the flow then built the slice on a 54.00 x 516.13 um
strip, which leaves 12 um of rows under the macros, with each limit. The
best, at 45%, left 1,582 tracks of overflow in the index and the first
level (x from 50 to 200 um, the lowest 18 um). No trial was free of
overflow, so the outline stays at 47.52 um.

.. list-table::
   :header-rows: 1

   * - Limit on the 54 um strip
     - 30%
     - 40%
     - 45%
     - 55%
     - 62%
     - none
   * - Overflow
     - 5,027
     - 5,688
     - 1,582
     - 8,447
     - 17,390
     - 41,097

Detailed route on the 54 um strip
---------------------------------

To see where the taller strip fails, a trial copy of the flow built the
slice with the word bus on a 54.00 x 522.02 um strip (62.0% with the word
bus's 3,211 um2 of cells) and a 45% limit under the macros, and ran the
detailed route on the congested global route. The global route left 3,183
tracks of overflow (M2 467, M3 1,116, M4 704, M5 896), and the detailed
route stopped with 2,710 violations, mostly M5 and M3 shorts, end-of-line
faults on M3 and M4 and V3 and V4 spacing. Every violation lies in one of
two columns, x from 160 to 180 um and from 340 to 360 um, from the south
edge up to about 30 um. These are the 4 um gaps between the macro rows of
levels 2 and 3 and of levels 4 and 5, where the placer stacks the word
copies u_copy_23 and u_copy_45 (192 cells each) from the bottom up, and
their wires to both levels' pins overfill the gap's vertical tracks. The
rest of the strip, the index and its entry into the macro row included,
routed clean.

Two changes were tried against that. Widening the span of the levels
that take a copy took the room from the index and raised the global
overflow to 24,343 tracks. Fencing each copy into the 12 um rows under
the first 40 um of its level cleared the vertical columns but moved the
crowding under the macros beside them: 6,236 tracks of overflow and 3,073
violations, again at x from 160 to 200 um and 340 to 360 um.

.. list-table::
   :header-rows: 1

   * - Trial on the 54 um strip
     - Overflow
     - Router violations
     - Cells
   * - Rows centred in their spans, no fence
     - 3,183
     - 2,710
     - 28,361
   * - Copy spans widened
     - 24,343
     - not routed
     - 35,454
   * - Copies fenced under their levels
     - 6,236
     - 3,073
     - 27,783

The slice will not route while the copies stand between two macro rows.
They need room of their own beside the macro rows of their levels, which
the 62% outline does not leave on either strip height.

Copies beside their levels
--------------------------

The word copies were then moved into the levels. A first step gave levels
2 to 6 a copy each, on the 54.00 um strip at 62% (526.01 um wide). The
global route overflowed by 6,975 tracks, now on M3 and M5, at every
boundary between two levels: the placer still filled the 4 um gaps between
two levels' macro rows with copy registers, whose wires could leave only by
the gap's own vertical tracks. The rows in those gaps were then cut, and
every later change was judged at the first global route:

.. list-table::
   :header-rows: 1

   * - Change, each on top of the one before
     - Overflow
     - Where
   * - Copies for levels 2 to 6, rows in the level gaps
     - 6,975
     - level gaps, M3 and M5
   * - Rows in the level gaps cut
     - 1,337
     - index into level 1, M2 and M4
   * - Pin channels held to 50% instead of blocked
     - 929
     - mouth of level 1's channel, M3 and M5
   * - Word bus launch fenced west of level 1
     - 4,902
     - index into level 3 (31,146 cells)
   * - HB delay cells for hold repair
     - 3,242
     - index into level 2 (28,263 cells)
   * - M2 and M4 cut by 0.15 instead of 0.25
     - 996
     - index into level 1
   * - Copy for level 1, bus from the node write (RTL)
     - 549
     - rows under levels 1 to 3
   * - Rows under the macros held to 30% instead of 45%
     - 32
     - under level 1
   * - M2 and M4 cut by 0.10
     - 18
     - mouth of level 2's channel
   * - M3 and M5 cut by 0.15
     - 1
     - under level 1's mouth
   * - M2 and M4 cut by 0.05
     - 0
     -

Two trials were dropped: a 56.16 um strip (505.82 um wide) overflowed by
4,127 tracks, because the narrower strip packed the index, and the clock
pin over the index instead of the middle channel overflowed by 1,699 and
added 130 ps of insertion delay. In level 1's channel the holding
register's word came in twice, for the macros and for the bus mux, so the
bus now starts in the cycle of the node write with its first beat from the
update registers, and level 1 takes its word from a copy like the others
(the plan, section Table writes). After a later change of the key budget
the first route overflowed again by 30 tracks under level 1, where index
registers had spilled. The level gaps were then closed to about 1 um, which
gives the index 103 um instead of 85 um, and the overflow was gone.

The detailed route of that floorplan ended with 2 violations, both on the
clock pin, which was twice the M5 width of the other pins. With the pin at
the layer's width the slice routed with none. Hold at the fast corner read
-3.2 ps after extraction on a key input, and a scripted ECO stage on the
routed database now repairs such misses on the extracted wires and routes
the changed nets again.

.. code-block:: text

   flow: lpm_slice 08_global_route: first overflow Total 0
   flow: lpm_slice 08_global_route: repair overflow Total 0
   flow: lpm_slice 09_detail_route: router violations 0
   flow: lpm_slice 10_eco: router violations 0
   flow: lpm_slice 11_finish: setup_ps_slow 12.9
   flow: lpm_slice 11_finish: hold_ps_fast 9.2

.. list-table::
   :header-rows: 1

   * - Slice
     - 47.52 um strip, shared copies
     - 54.00 um strip, a copy a level
   * - Global route overflow
     - 52,271
     - 0
   * - Router violations
     - not routed
     - 0
   * - Setup, slow, extracted
     - not timed
     - +12.9 ps
   * - Hold, fast, extracted
     - not timed
     - +9.2 ps
   * - Cells
     - 28,596
     - 33,021

These are the figures after the ECO stage with 10 ps of setup in hand,
the port buffers and the key budget of 375 ps. The margins are small. A
change of the SDC alone moved the first route
from 0 to 30 tracks of overflow, so any change to the slice must be judged
at the global route again.

