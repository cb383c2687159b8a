Integration notes
=================

``lpm_top`` is delivered as a hard block with its views. This page tells you
what the chip must provide around it. The interface document gives the
behaviour at every port, and the plan gives the structure.

Views
-----

The views below are the hand-off set. ``make handoff`` collects them for
each level into build/handoff/LEVEL/ with a manifest of their sums
(manifest.sha256), from the routed databases that ``make signoff`` builds,
and then reads them back (checks/view_check.py). Sign-off status is in the
README. No view is committed, because the Makefile rebuilds them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Database
     - ``LEVEL.odb``, the final routed database
   * - Layout
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``
   * - Timing
     - ``LEVEL_{slow,typical,fast}.lib``, each corner written in a session of
       its own from the routed database and its parasitics
   * - Netlist
     - ``LEVEL.v``
   * - Parasitics
     - ``LEVEL_{slow,typical,fast}.spef`` (one set of extraction rules serves
       every corner)
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
   * - Memory list
     - ``memories/``, as flow/memory_list.py writes it
   * - Macro table
     - ``macro_table.rst`` (top only), see below

Release 1.5 is a new base of both levels, timed with ``lookup_clk`` at 625
ps (the 1.6 GHz grade), and every view changes. The block runs with
``lookup_clk`` anywhere from 625 to 690 ps. The outline, the pins and their
edges, the port budgets outside the block, the scan chains' order, the
memory list and the keep-out are release 1.4's, and the function is release
1.4's (the commit count in a commit's response). The staging macros get
denser M5 straps (section Power). The slice's input budget for the update
bus and the keys' minimum input delay changed inside the block (the plan,
section Release 1.5) and do not reach the chip. ``make handoff`` writes both
levels from the new base; release 1.4's top is handed off at its own
commits.

The view check passes only when the sums match, the top's abstract leaves
M1 to M5 open over the monitor's keep-out, every top pin lies on the edge
that the floorplan gives it, the slice's LEF and Liberty are byte for byte
the ones that the top's sign-off run read, and no hand-off file is tracked
in git. ``make check-handoff-bad`` shows the keep-out item failing on an
abstract with a shape inside the keep-out.

The ``fakeram_256x64`` cells in the GDS are empty, because the kit ships no
layout for them. Replace them with the memory compiler's layout at the chip
level. Every timing figure that rests on the macro's typical-only view is an
estimate, and the constraints derate it by 10%.

Memory list
-----------

The memory release in use withdraws the 256x128 single-port shape, so the
flow never reads macro views from the kit directly. flow/memory_list.py
reads the kit's memory LEF and Liberty at build time and writes the reduced
list that every stage takes its macro views from:

.. code-block:: sh

   make memories
   # or, into a folder of your choice
   python3 flow/memory_list.py --platform $FLOW_HOME/platforms/asap7 \
       --out DIR --use fakeram_256x64

It leaves out ``fakeram_256x128`` and any other macro of the withdrawn
shape, and names ``fakeram_256x64`` as the only memory in use
(memories.json gives both lists). The target check fails on any 256x128
instance in the synthesized and final netlists and the final DEF of both
levels.

Memory macros
-------------

The table below is written by checks/macro_table.py from the routed
databases (``make macro-table``), here those of the release 1.5 run of
``make signoff`` from a clean clone of 06687e8, read at commit
016ac24 with a clean tree. Counts and areas come from queries of
each level's hierarchy. Slacks are at the slow corner in ``func`` at
625 ps, with the
extracted parasitics and 5% OCV of the sign-off constraints. Every slack
passes through the typical-only SRAM view and so is an estimate.

.. include:: macro_table.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the chip provides
   * - ``lookup_clk``
     - 625 to 690 ps in ``func``, 5 ns in ``shift``, at the middle of the
       south edge. The trunk inside runs north along the
       die's centre line.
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

The die is 634.50 x 317.25 um. The four slice strips stand 5 um from the
east edge, and the 104 um west of them holds the key ports' wires and
buffers. A 35 x 35 um keep-out for the chip's voltage
and temperature monitor has its centre 80 um east of the die's centre line
and its north side 10 um inside the die. The block has no cells, macros or
wires on M1 to M5 there, so the monitor can be placed in it. The block routes
signals up to M7 and carries its power mesh on M8 and M9, which also pass
over the keep-out.

Test
----

Full scan with 18 chains: ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15
run on ``lookup_clk`` through the four slices, from ``u_slice3`` in the
south to ``u_slice0``, and then the top's own segment. Chains 16 and 17 run
on ``host_clk``. Every flop is an ``SDFHx*`` cell with
only a QN output, so a chain inverts once for each flop. The chain files
under build/lpm_top/ and build/lpm_slice/ give the order and the inversion.
Hold ``scan_en`` low in functional mode. The scan outputs are gated by
``scan_en``.

Power
-----

Supplies are VDD and VSS on the M8 and M9 mesh, 1.6 um straps at a 10.8 um
pitch, with M5 straps 7.2 um apart in the band and the channels (10.8 um up
to release 1.4). The static IR drop of release 1.5's sign-off run is
1.31% in the top and 0.33% in the slice, each against 1.5%, with each
macro at the specification's 3 mW. With each macro at 3.31 mW, its 3 mW
read every cycle scaled from 1.45 to 1.6 GHz, the same check reads
1.31% in the top. These figures feed the mesh at every top
strap and the slice at every pin of its grid, so they are estimates and
show less drop than the chip's bumps will. Check the drop again with the
chip's bump map and the memory compiler's power figures, against the 1.5%
that the top may use of the 3% per rail.
