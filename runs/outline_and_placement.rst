Outline at RANGE_COUNT 80 and placement of both levels
======================================================

Synthesis at RANGE_COUNT 80 gives the slice 16,291 cells (16,271 standard
cells, 7,741 flops, 109 clock gates and 20 macros) and the top 9,430 cells
(5,168 flops, 44 clock gates, four staging macros and four partitions). The
slice is thus far smaller than the 70,000 cells of the plan, and the outline
of the plan's section Floorplan was solved again from the slice.

Outline
-------

At the floorplan a slice holds A = 17,269 um2 (14,045 um2 of macros,
3,007 um2 of cells and 217 um2 of taps). A strip of height h at 62% is
A / (0.62 h) wide, and the 2:1 die gives (w + 10) / 2 = 56 + 10 + 4h + 30 + 5.
Together these give h = 48.21 um and w = 577.7 um. The height is snapped
down to 47.52 um (176 rows), the nearest height that puts a 42 um macro flush
with the north edge on the M4 track grid, and the width is then
A / (0.62 x 47.52) = 586.17 um. The derivation stands in the slice's layout
settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Strip
     - 586.17 x 47.52 um, 62.01% at the floorplan
   * - Die
     - 596.70 x 298.35 um, 2:1
   * - North band
     - 63.13 um, from y = 235.22 um
   * - Strips (x = 5.184 um)
     - y = 177.696, 120.144, 62.592, 5.040 um
   * - Channels
     - 10.00 um under the band, 10.03 um between strips

The partitions stand on a grid of 0.432 um by 0.048 um, so that their M4 and
M5 pins meet the top's tracks, which widens the channels by 32 nm.

Placement
---------

The slice placed at 38.1 ps of setup slack at the slow corner with ideal
clocks. The holding register reaches the level 6 macros with 84.9 ps to
spare. A first run on the slice RTL as committed missed that path by 50 ps,
because the holding flops were scan flops of the smallest drive that repair
could not size. Layout may now size scan flops, and synthesis still may not
use them.

::

    flow: lpm_slice 06_place: cells 19031
    flow: lpm_slice 06_place: utilization_pct 64.94
    flow: lpm_slice 06_place: wns_ps 38.1
    level 3 read_stage_slack_ps 134.3 endpoint u_level3.node_high[47]$_DFF_P_/D
    level 4 read_stage_slack_ps 137.2 endpoint u_level4.node_high[51]$_DFF_P_/D

The top's placement is recorded in top_placement.rst. Both placed DEFs pass
the floorplan check, and the pictures are lpm_slice_placed.png and
lpm_top_placed.png.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Setup slack, slow corner
     - Utilization
   * - lpm_slice
     - 19,031
     - 38.1 ps
     - 64.9% (64.2% by the floorplan check)
   * - lpm_top
     - 12,584
     - lookup_clk 55.3 ps, host_clk 198.3 ps, crossings 18.0 ps
     - band 7.9% of its free area

Not checked here: routing, and every timing figure rests on placement
estimates and on the typical-only SRAM view with its 10% derate.

In runs.csv the commit column names the commit that the working tree stood
on, and a + marks flow changes that were not yet committed.

Outline against the locked area goal
------------------------------------

The locked limits hold the slice's die to 28,361 um2, the 54.00 x 525.20 um
outline fixed at RTL freeze. The strip was 9,726 sites of 0.054 um wide,
525.204 um, so its die was 28,361.016 um2, and a whole sign-off run on
commit 5df0347 failed the goal:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 28361 (at most 28361)

The die is now exactly 525.20 um wide and its rows hold 9,725 sites, so
the outline is the one fixed at freeze. The slice was placed and routed
again from the floorplan, and its whole sign-off run gives SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - 525.204 um (dbfe073 layout)
     - 525.20 um
   * - die_area_um2, core_area_um2
     - 28,361.0, 28,361.0
     - 28,360.8, 28,358.1
   * - Setup, hold (sign-off, slow and fast)
     - +10.6 ps, +9.1 ps
     - +11.1 ps, +9.9 ps
   * - Cells, cell area
     - 33,021, 5,175.3 um2
     - 32,554, 5,152.4 um2
   * - Power (sign-off)
     - 85.9 mW
     - 86.1 mW

The top's die stays 634.50 x 317.25 um, with the strips 5.19 um from its
east edge.
