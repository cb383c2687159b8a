Top clock trunk and trees
=========================

The lookup clock enters at the middle of the south edge. A script places a
BUFx16f trunk buffer in each channel on the die's centre line, from the
channel above u_slice3 up to the one under the band, and beside each a
BUFx12f tap that drives the partition's clock pin straight below it. The
trunk ends in a tap at the band's south edge, and the clock is defined at
that tap's output while the band's tree is built, so that the tree builder
balances the band's gated and free branches and leaves the trunk alone.
The host clock gets an ordinary tree. The slice views come from the slice's
clock tree checkpoint, one corner a session, without the driving cells.

First run
---------

With the trunk alone, the southern partitions saw the clock first and every
partition's registers, some 400 ps behind its pin, came far later than the
band's registers, which the port budgets count from.

::

    u_slice3/lookup_clk slow latency_ps 85.8
    u_slice0/lookup_clk slow latency_ps 182.8
    lookup_clk slow registers 773 latency_ps min 359.3 mean 363.3 max 462.7 skew_ps 103.4

Fix
---

Behind the band's tree, a chain of BUFx12f delay buffers goes ahead of each
tap and of the band's tap, until every partition's registers (pin arrival
plus the latest clock tree path of the slice's view) and the band's mean
meet. Each chain learns the delay a buffer adds from the first round. The
slice's key inputs keep 25 ps of hold in hand, through a minimum input delay
of -25 ps in the slice's constraints, for the derates on the two branches
that the trunk splits into. The staging macros' gates hang on band tree
buffers up to 250 um away.

.. list-table::
   :header-rows: 1

   * - Run
     - lookup_clk setup
     - Hold
     - Cells
   * - Trunk alone
     - -130.0 ps
     - -182.4 ps
     - 17,643
   * - Balanced, key hold at the top only
     - -25.4 ps
     - -17.4 ps
     - 18,279
   * - Balanced, key hold kept in the slice
     - -24.8 ps
     - 5.4 ps
     - 17,590
   * - Final
     - -20.4 ps
     - 5.1 ps
     - 17,200

Final tree
----------

::

    u_slice0/lookup_clk slow latency_ps 183.3
    u_slice1/lookup_clk slow latency_ps 170.5
    u_slice2/lookup_clk slow latency_ps 170.5
    u_slice3/lookup_clk slow latency_ps 170.6
    lookup_clk slow registers 769 latency_ps min 593.2 mean 598.4 max 606.6 skew_ps 13.4
    lookup_clk fast registers 769 latency_ps min 369.5 mean 373.7 max 379.1 skew_ps 9.6
    host_clk slow registers 4399 latency_ps min 196.1 mean 201.4 max 211.4 skew_ps 15.3

At the slow corner host_clk meets setup with 162.8 ps and the crossings with
3.2 ps. Hold is met at both corners with 5.1 ps, after repair added 4,249
hold buffers, and the tree step placed 368 clock buffers and 30 trunk, tap and
delay cells. The band-to-partition paths of finding R8 keep at least
69.2 ps, to u_slice3/rst_n.

Failed: lookup_clk misses setup by 20.4 ps (total -149.3 ps) on the
functional paths from scan_in to the first flop of each segment. Their input
delay counts from the band's mean clock arrival, with no common path credit
against the capturing flop, so about 5% of the 600 ps of latency is lost on
either side. The flat timing of the project's own checks, on the estimated
parasitics that the clock tree step writes for both levels, meets setup in
both modes with 1.4 ps and hold with 5.1 ps. Not checked: the trunk is not
yet held to M7, which is the router's part, and all wires are estimated.
