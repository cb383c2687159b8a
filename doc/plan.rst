Quintanar-LPM plan
==================

Quintanar-LPM is the longest-prefix-match engine of a router line card. It
looks up four 48-bit keys a cycle (16-bit VRF and 32-bit IPv4 destination)
at 1.45 GHz on ASAP7 and returns an 18-bit next-hop index or a miss for
each. The block has two levels: ``lpm_top`` holds the host configuration
path and places four copies of the hardened partition ``lpm_slice``
(``u_slice0`` to ``u_slice3``, north to south). Every node memory is built
from ``fakeram_256x64`` macros, because the memory release in use no longer
lists the 256x128 shape.

This page is the specification of the structure. What you see at the ports
is specified in the interface document (doc/interface.rst), which also holds
the node formats, the packet formats and every ordering rule.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``lookup_clk``
     - 690 ps
     - 20 ps, 8 ps
     - Slices, update engine, staging buffer, FIFO read and write ends
   * - ``host_clk``
     - 1.0 ns
     - 30 ps, 8 ps
     - Host decoder, FIFO write and read ends, response register

The two clocks are asynchronous. The timing corner is SS, 0.63 V, 100 C,
with 5% OCV derates on cells and nets and 10% on the SRAM, whose view is
typical only. In the ``shift`` mode both clock ports carry the 200 MHz scan
clock (5 ns) and ``scan_en`` is high. In ``func`` it is low.

Lookup slice
------------

Pipeline
~~~~~~~~

A slice accepts one key a cycle and returns its result exactly 25 cycles
later. The pipeline has 25 register stages and never stalls.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Input registers at the west edge, with four copies of the 24 index
       key bits, each feeding a quarter of the comparators
   * - 2
     - ``RANGE_COUNT`` comparisons of the index key against the active
       boundaries, registered as a vector
   * - 3
     - Highest-numbered matching entry as a one-hot vector, and the no-match
       bit
   * - 4
     - Root select, giving the level 1 node address
   * - 5 + 3(L-1)
     - Level L access: address register to the SRAM pins
   * - 6 + 3(L-1)
     - Level L read: SRAM clock to data, join of the two halves, bank mux on
       levels 3 to 6, registered as the node word
   * - 7 + 3(L-1)
     - Level L next address (child base plus popcount) and leaf select
   * - 23 to 25
     - Result select, transport to the east edge, output registers

The SRAM read stage gets 218 ps of clock to data, 240 ps with the derate.
Of the 670 ps left after uncertainty, the bank mux, the wire to the node
register and its setup get the remaining 430 ps. The next-address stage holds
a 16-bit popcount and a 9-bit add. The tightest logic stage is stage 3, a
priority select over ``RANGE_COUNT`` bits, which is built as a prefix OR so
that its depth grows with the logarithm of the entry count.

Index
~~~~~

The index holds ``RANGE_COUNT`` entries (boundary, root, valid) in an active
and a shadow register set. Index writes change the shadow set. A commit
copies the shadow set into the active set field by field: boundaries and
valid bits as the first key behind the commit enters stage 2, and roots two
cycles later as that key enters stage 4. Every key therefore uses one set
from compare to root select. The shadow keeps its contents, so it always
holds the latest image, and a repeated commit changes nothing. The shadow
entries are clock gated by their write enables and the active set by the
commit.

``RANGE_COUNT`` is the sizing parameter, 8 to 80. The plan sets it to 64.

Trie levels
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Nodes
     - Banks
     - Macros
     - Bits
   * - 1, 2
     - 256
     - 1
     - 2 each (low and high half)
     - 32,768 each
   * - 3 to 6
     - 512
     - 2, selected by address bit 8
     - 4 each
     - 65,536 each

That is 20 macros and 327,680 bits in each slice. Only the addressed bank
is enabled, and each macro's clock is gated with its chip enable. On levels
1 to 5 the low half holds the child bitmap, the child base, the run bitmap
and leaf 0, so that the next-address logic needs only the low-half macros.
The high half holds leaves 1 to 3. Once a key's walk has ended, the later
levels enable no macro for it and carry its result.

Table writes
~~~~~~~~~~~~

The slice takes node writes, index writes and commits on ``upd_*`` into its
own input registers. A node write needs the SRAM port of its level. The
slice stores the word in a holding register at its west end, holds
``key_ready`` low for one cycle and sends a write token down the pipeline in
the empty slot. Level 1 takes the word from the holding register. Levels 2
to 6 take it from local copies, one beside levels 2 and 3, one beside levels
4 and 5 and one beside level 6. A registered word bus fills them with the
word in four 32-bit beats on the four cycles after the holding register
loads, with the level and the address beside each beat. The bus is
registered again at each copy, so no bus wire spans more than about two
levels. This replaced a 140-wire broadcast from the holding register to all
six levels, which overflowed the rows under the macro row in global routing
(runs/slice_route.rst). Each copy is complete at least two cycles before the
token reaches its first level. The token writes the word when it reaches the
level's access stage, so every key ahead of it reads the old word and every
key behind it the new one. One holding register and one copy per group are
enough because the top sends node writes at least 32 cycles apart and the
token reaches level 6 in 20 cycles. Index writes and commits need no slot.

Top
---

The top holds the host path in a band along the north edge:

- the host decoder on ``host_clk``, which checks every request packet;
- the command FIFO (32 entries of 128 bits) and the response FIFO (8 entries
  of 64 bits), both asynchronous with Gray-coded pointers, and the host-side
  response output register;
- the update engine on ``lookup_clk``, which executes commands one at a time
  in arrival order and paces write slots with one counter;
- the staging buffer, 512 words of 128 bits in four ``fakeram_256x64`` (two
  banks of two halves);
- the band registers, one stage that drives the update bus and the slice
  reset to all four slices.

The update bus leaves the band from one register stage for all four slices,
and each slice's own ``upd_*`` input registers are the common last stage, so
every slice sees the same latency. The lookup reset takes the same route.

A packet's beats are written into the command FIFO as they arrive, but they
become visible to the reader only after a good ``tlast``, published one
entry a cycle so that the Gray pointer moves one step at a time. A packet
that fails a check crosses as one no-op entry that carries only its status.

Resets
------

Each raw reset is sampled by a two-flop synchronizer on its own clock, and
every register has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. Each clock must therefore run during reset.

The minimum reset length of 16 ns follows from the longest chain that a
reset must clear, the flush handshake:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Own synchronizer
     - 2 cycles of the own clock (2 ns on ``host_clk``)
   * - Peer synchronizer of the reset level
     - 3 cycles of the peer clock (3 ns)
   * - Peer clears its pointers
     - 1 cycle of the peer clock (1 ns)
   * - Cleared pointers cross back
     - 3 cycles of the own clock (3 ns)
   * - Slice reset distribution
     - 4 ``lookup_clk`` cycles (2.8 ns)

The handshake takes at most 9 ns, and 16 ns leaves a margin of 7 ns. The
slice pipeline clears in one cycle once its reset register is low, because
every stage's valid bit resets synchronously.

Scan and clock gating
---------------------

Full scan replaces every flop with ``SDFHx*``. The slice has 16 chains on
``lookup_clk``. The top has 18 chains: chains 0 to 15 on ``lookup_clk`` run
through the top's own segment k and then chain k of ``u_slice0`` to
``u_slice3``, and end at ``scan_out[k]``. Chains 16 and 17 hold the
``host_clk`` flops. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. Scan outputs are gated by ``scan_en``. The scan
ports stand in the RTL, and the chains are stitched in the layout by
location after the first global placement.

Clock gates are ``ICGx2_ASAP7_75t_L`` cells behind the wrapper
``lpm_clock_gate``, with ``scan_en`` on their test enable. They gate the
index entries, the holding register, the node registers and each macro's
clock.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Inside the slice
     - Slice SDC
   * - ``key_*`` in
     - 275 ps
     - 395 ps to the input registers
     - input delay 295 ps
   * - ``key_ready`` out
     - 275 ps
     - 395 ps from the register
     - output delay 295 ps
   * - ``result_*`` out
     - 345 ps
     - 325 ps from the output registers
     - output delay 365 ps
   * - ``upd_*``, ``rst_n`` in
     - band register, one cycle
     - 290 ps to the input registers
     - input delay 400 ps
   * - ``host_rx_*``, ``host_tx_*``
     - 500 ps
     - 470 ps (top only)
     -
   * - ``scan_*`` in ``shift``
     - 1.5 ns
     - 3.5 ns
     - 1.5 ns

The top's key and result paths are port buffers and wire only, and the 20 ps
between the outside budget and the slice's share is theirs (5 um margin and
a buffer at each port). The band-to-slice hop of the update bus is about
210 um on M7 to ``u_slice3``, with repeaters in the channels. The band
register's clock to output (about 50 ps at SS), three repeated segments of
about 70 um (about 35 ps each) and the clock skew between band and slice
(about 30 ps) add to about 185 ps. The top is given 400 ps, which keeps
margin for its routing around the keep-out, and the slice's input registers
stand at its pins with the remaining 290 ps less uncertainty.

Every input is driven by ``BUFx4_ASAP7_75t_L``, clocks included, and every
output sees 10 fF.

The static IR-drop limit of 3% per rail is shared equally: 1.5% in the slice
and 1.5% in the top. Each ``fakeram_256x64`` counts as 3 mW, read every
cycle (an estimate).

Floorplan
---------

The die is a 2:1 rectangle, long side east-west. A band of at least 56 um
along the north edge holds the host path and the staging macros. Below it stand the
four slice strips, with 10 um channels between band and strips and between
strips, and 5 um margins at the west and east edges. The channels hold only
the top's routing, repeaters and clock buffers. A 35 x 35 um keep-out for the
chip's voltage and temperature monitor has its centre 80 um east of the
die's centre line and its north side 10 um inside the die. It lies within
the band, which is laid out around it.

At the mission's estimates (70,000 cells and 14,045 um2 of macros in a
slice, 62% utilization) a slice needs about 35,800 um2, a strip of 640 x
56 um in a die of 650 x 325 um. Trial synthesis gave far less logic: 13,997
cells at 64 entries and 16,291 cells (3,007 um2) at 80, the top of the
sizing parameter's range, which the design now uses. No entry count comes
near 70,000, so the planned slice size is corrected to about 16,000
synthesized cells, 19,000 as placed and 27,000 after the clock tree and hold
repair, and the outline follows from that figure.

With A the slice's area at the floorplan (14,045 um2 of macros, 3,007 um2 of
cells and 217 um2 of taps), the strip height h and width w must satisfy
both the 62% starting utilization and the 2:1 die, whose height the stack of
band, channels, strips and margin sets:

* w = A / (0.62 h)
* (w + 10) / 2 = 56 + 10 + 4h + 30 + 5

They give h = 48.2 um. The strip is 47.52 um (176 rows), the height at which
a 42 um macro flush with the north edge sits on the M4 track grid, and
586.17 um wide, at 62.0% starting utilization. The die is 596.70 x 298.35 um,
and the band takes the remaining 63.13 um (runs/outline_and_placement.rst).

This leaves 5.5 um of rows under the macro row, which every east-west wire
past the macros must use, since M5 over the macros runs north-south. The
first global route of the slice overflowed there (runs/slice_route.rst), and
the holding register's broadcast was replaced by the word bus described
under Table writes.

Each strip follows the data flow west to east: the index by the key pins,
levels 1 to 6 in order, and the result logic by the east pins. A level's
macros stand in one row, flush with the strip's north edge, mirrored in pairs
(R0 and MY) so that their pins face a shared channel of 8 um. On levels 3 to
6 the two bank halves of the low word face one channel and those of the high
word face the next, so each bank mux sits between its macros.

Partitions route on M1 to M5, with their supply pins on M5. The top routes
signals up to M7 and runs its M8 and M9 power mesh over the strips. The
lookup clock trunk runs north from the south port along the die's centre
line, taps each slice from a buffer in the channel north of it, and ends in
the band.

Memory list
-----------

A script reads the kit's memory views at build time and writes the reduced
list without the 256x128 shape. The flow takes macro views only from that
list, and a check fails if any netlist holds an instance that the list does
not have.
