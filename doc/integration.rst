Integration notes
=================

``lpm_top`` is delivered as a hard block with its views. This page tells you
what the chip must provide around it. The interface document gives the
behaviour at every port, and the plan gives the structure.

Views
-----

The views below are the hand-off set. In this release neither level is
routed (the slice's global route overflows, see runs/slice_route.rst), so
only the placed and clock-tree databases, the slice's LEF and its Liberty
views from the clock-tree stage (build/lpm_slice/views/) and the constraints
exist. Nothing below is signed off.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built now
   * - Layout
     - ``final.gds`` and ``final.def`` of each level
     - no
   * - Abstract
     - ``lpm_slice.lef``
     - from the clock-tree stage
   * - Timing
     - ``lpm_slice_{slow,typical,fast}.lib``
     - from the clock-tree stage
   * - Netlist
     - ``final.v`` of each level
     - no
   * - Parasitics
     - ``final_{slow,fast}.spef`` of each level
     - no
   * - Constraints
     - constraints/lpm_top_func.sdc, constraints/lpm_top_shift.sdc
     - yes
   * - Memory list
     - build/memories/, written by flow/memory_list.py from the kit
     - yes

The ``fakeram_256x64`` cells in the GDS are empty, because the kit ships no
layout for them. Replace them with the memory compiler's layout at the chip
level. Every timing figure that rests on the macro's typical-only view is an
estimate, and the constraints derate it by 10%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the chip provides
   * - ``lookup_clk``
     - 690 ps in ``func``, 5 ns in ``shift``, at the middle of the south
       edge. The trunk inside runs north along the die's centre line.
   * - ``host_clk``
     - 1.0 ns in ``func``, 5 ns in ``shift``, on the north edge.
       Asynchronous to ``lookup_clk``.
   * - ``lookup_rst_n``, ``host_rst_n``
     - Asynchronous, active low, at least 16 ns with both clocks running.
       Either can be asserted alone.

After power-up the block is halted. The first command on the host stream
must be a restart, then the tables are loaded and committed.

Port timing
-----------

All budgets count from the mean clock arrival at the block's port registers,
at the SS corner with 5% OCV. Drive every input with ``BUFx4_ASAP7_75t_L``
or stronger, and load every output with at most 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the block
   * - ``key_*`` in, ``key_ready`` out
     - west
     - 275 ps
   * - ``result_*`` out
     - east
     - 345 ps
   * - ``host_rx_*``, ``host_tx_*``
     - north
     - 500 ps in and out
   * - ``scan_*``
     - south
     - 1.5 ns in ``shift``

Key and result pins of slice s stand in front of that slice's strip, so the
parser and the next-hop block see four groups of pins, north to south.

Floorplan
---------

The die is 596.70 x 298.35 um. A 35 x 35 um keep-out for the chip's voltage
and temperature monitor has its centre 80 um east of the die's centre line
and its north side 10 um inside the die. The block has no cells, macros or
wires on M1 to M5 there, so the monitor can be placed in it. The block routes
signals up to M7 and carries its power mesh on M8 and M9, which also pass
over the keep-out.

Test
----

Full scan with 18 chains: ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15
run on ``lookup_clk`` through the top's own segment and the four slices;
chains 16 and 17 run on ``host_clk``. Every flop is an ``SDFHx*`` cell with
only a QN output, so a chain inverts once for each flop. The chain files
under build/lpm_top/ and build/lpm_slice/ give the order and the inversion.
Hold ``scan_en`` low in functional mode. The scan outputs are gated by
``scan_en``.
