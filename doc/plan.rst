Quintanar-LPM plan
==================

Quintanar-LPM is the longest-prefix-match engine of a router line card. It
looks up four 48-bit keys a cycle (16-bit VRF and 32-bit IPv4 destination)
at 1.6 GHz on ASAP7 (release 1.5; releases 1.0 to 1.4 ran at 1.45 GHz) and returns an 18-bit next-hop index or a miss for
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
     - 625 ps (690 ps up to release 1.4)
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

Clock skew is held to 30 ps among the band's ``lookup_clk`` registers and
among the four slices' clock pins. It is measured as timing defines it:
one corner at a time with that corner's views and parasitics, as the spread
of the clock arrivals with no derate. The skew of each pair of band
registers with a path between them, after common path pessimism removal,
and the spread with the 5% derates are reported beside it but not held to
the limit, because OCV on the shared trunk is part of every path's own
timing.

Clock distribution
~~~~~~~~~~~~~~~~~~

In each slice, ``lookup_clk`` is distributed by the tree builder from the
clock pin, with leaf clusters of up to 40 registers within 60 um. Three
groups of gates are then hung on the built tree by measured arrival, at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Gates
     - Hung where
     - Reason
   * - The 20 SRAM clock gates
     - Their macro's clock arrives 30 ps before the registers' mean
     - The SRAM needs 50 ps of hold at its inputs
   * - The 80 index shadow-entry gates
     - Their registers' mean arrival meets that of the active boundary
       and root registers
     - The commit copies each shadow register into its active register
       through a few cells, and the active registers sit behind two gates
       of 2,000 and 640 registers, whose trees are deeper
   * - All other gates
     - Where the tree builder puts them
     -

Each gate is hung on an ungated tree buffer within reach (80 um) whose
output brings its registers nearest the aim, and the aim is measured again
in four rounds. Each gate keeps the place of the round in which its
registers came nearest the aim, measured once hung, because a gate moves
the arrivals of the buffer that it joins. The scan chains are then reordered inside each chain by
the buffer that drives each flop's clock, so that a scan hop joins flops on
one leaf buffer wherever the chain allows (see Scan and clock gating).

At the top, the trunk from the south clock port feeds one tap for each
slice and one for the band, and delay buffers ahead of the taps bring every
slice's registers and the band's registers to the latest of them, by the
register latency that each slice's timing view gives.

The band's fence, a placement region that holds every cell of the top's
netlist in the band through placement, is released once the trunk is drawn
and before the tree builder runs, since the builder places its buffers only
outside a fence whose group they don't join. With the fence held, all of
the top's clock buffers stood in the channel below the band, 45 to 110 um
from their registers, and ``host_clk`` registers saw 70.7 ps clock edges
at the typical corner against the limit of 60 ps. Every cell is placed by
then, and the floorplan check still holds the registers to the band. The
slice's word bus fence is kept through its tree, because releasing it
there added 356 hold buffers for no clock limit that it missed.

In the band, the response FIFO's eight entry gates drive their 36
registers each directly, as leaves of the tree, from ``ICGx8DC`` cells.
With a level of leaf buffers below each gate, as the tree builder first
made them, those registers came 37 ps after the band's ungated registers
at the slow corner, and from ``ICGx2`` cells alone their clock edges took
140 ps at the typical corner, against the limit of 60 ps. A leaf balance
then puts delay buffers (``BUFx2``, about 22 ps each at the slow corner)
ahead of any of these gates whose registers arrive early against the mean
arrival of the band's other registers, the whole number of buffers under
the miss in a first round and then the nearest number with the delay that
the first round measured: once on the estimated wires after
the tree and again in the timing ECO on the extracted wires. It runs ahead
of the timing repair in both stages, so that hold and setup are repaired
on the balanced tree, and the ECO routes the new buffers' nets with the
repair's. Only the gates move, so the band's mean arrival stays where the
trunk balanced it against the slices: an earlier form that delayed every
early leaf to the latest moved the band's registers 20 ps after the
slices' and left the result ports 11 ps short of setup in flat timing.
In the release run the gates' registers came 4 to 17 ps late against the
others after the tree, so the balance added no buffer.

Hold repair keeps 2 ps in hand behind the tree, none on the global routes
of the slice and 3 ps at the top, and 4 ps (slice) or 3 ps (top) in the
ECO on the extracted wires. Sign-off read the worst hold 0.4 to 2.1 ps below
the flow's own timing on the same databases.

``make hold-picture`` (checks/hold_picture.tcl) shows where hold repair acts
at one corner, on a database with its SPEF or with the placement estimate
that the clock tree stage times. It sorts every hold endpoint within 50 ps
of slack into a class: scan hop, data input, clock gate enable, macro pin,
partition input, port input (scan heads included), partition output and
output port. For each class it gives the endpoints under 0 and under the
flow's margins with the worst and median slack, and for a sample of each
the launch and capture clock arrivals, their shared clock path, the
pessimism removed on it and the library hold time.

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
     - Input registers at the west edge, with five copies of the 24 index
       key bits, each feeding 16 of the 80 comparators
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
The macro's clock comes 30 ps before the node register's, so of the 635 ps
from the macro's clock to the capture, less uncertainty, the bank mux, the
wire to the node register and its setup get the remaining 395 ps. The
next-address stage holds a 16-bit popcount and a 9-bit add, and it is the
tightest logic stage at 625 ps. The priority select over ``RANGE_COUNT``
bits (stage 3) is built as a prefix OR, so that its depth grows with the
logarithm of the entry count, and each compare of stage 2 as a tree of
4-bit compares (section Release 1.5).

Index
~~~~~

The index holds ``RANGE_COUNT`` entries (boundary, root, valid) in an active
and a shadow register set. Index writes change the shadow set. A commit
copies the shadow set into the active set field by field: boundaries and
valid bits as the first key behind the commit enters stage 2, and roots two
cycles later as that key enters stage 4. Every key therefore uses one set
from compare to root select. The shadow keeps its contents, so it always
holds the latest image, and a repeated commit changes nothing. An index
write after a commit waits until the commit's copy is complete (the
interface document, section Updates seen at the lookup ports). The shadow
entries are clock gated by their write enables and the active set by the
commit.

``RANGE_COUNT`` is the sizing parameter, 8 to 80. The design sets it to 80
(section Floorplan).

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
slice holds ``key_ready`` low for one cycle and sends a write token down the
pipeline in the empty slot. Every level takes the word from a copy of its
own, which stands beside the level's macros. A registered word bus fills
the copies in four 32-bit beats, with the level and the address beside the
first beat. Each beat carries its number, so a copy puts every beat in its
own quarter of the word. The bus starts in the cycle of the node write, with
the first beat taken straight from the update input registers and the other
three from a holding register at the slice's west end. The bus is registered again
at each copy, so no bus wire spans more than one level. Level 1's copy is
complete in the cycle that the token reaches level 1, and each later copy at
least two cycles before the token reaches its level. The token writes the
word when it reaches the level's access stage, so every key ahead of it reads
the old word and every key behind it the new one. One copy a level is enough
because the top sends node writes at least 32 cycles apart, while the next
word reaches a copy no earlier than 14 cycles after the token has passed its
level. A lookup reset in the middle of a fill clears the bus's valid bits
and the token, so a partly filled copy is never written, and the next node
write fills every quarter again. Index writes and commits need no slot.

The bus replaced a 140-wire broadcast of the holding register to all six
levels, which overflowed the rows under the macro row in global routing. A
first bus filled one copy for levels 2 and 3, one for levels 4 and 5 and one
for level 6, and level 1 read the holding register. The shared copies
stacked in the 4 um gaps between the macro rows of two levels, and the
holding register's word crowded the mouth of level 1's pin channel, so every
level now has its own copy (runs/slice_route.rst).

Top
---

The top holds the host path in a band along the north edge:

- the host decoder on ``host_clk``, which checks every request packet;
- the command FIFO (32 entries of 128 bits) and the response FIFO (8 entries
  of 28 bits, 36 from release 1.2), both asynchronous with Gray-coded pointers, and the host-side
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
     - 2 cycles of the own clock
   * - Peer synchronizer of the reset level
     - 3 cycles of the peer clock
   * - Peer clears its pointers
     - 1 cycle of the peer clock
   * - Cleared pointers cross back
     - 3 cycles of the own clock
   * - Slice reset distribution
     - 4 ``lookup_clk`` cycles (2.5 ns)

With ``host_clk`` as the own clock the handshake's chain is 2 + 3 x 0.625
+ 0.625 + 3 = 7.5 ns, and with ``lookup_clk`` as the own clock 7.1 ns. The
slice reset distribution runs alongside it, so the handshake is the longest
chain, and 16 ns leaves a margin of 8.5 ns. The
slice pipeline clears in one cycle once its reset register is low, because
every stage's valid bit resets synchronously.

Scan and clock gating
---------------------

Full scan replaces every flop with ``SDFHx*``. The slice has 16 chains on
``lookup_clk``. The top has 18 chains. Chains 0 to 15 on ``lookup_clk``
follow the placement from the south edge, where the scan ports stand: chain
k enters ``u_slice3`` at ``scan_in[k]``, runs through chain k of
``u_slice3``, ``u_slice2``, ``u_slice1`` and ``u_slice0``, and then through
the top's own segment k in the band, which ends at ``scan_out[k]``. The RTL
wires the partitions in this order, so scan insertion rewires no partition
input, only the scan output ports. Chains 16 and 17 hold the ``host_clk``
flops. No chain mixes clocks, and no chain ends on a synchronizer's first
stage. Scan outputs are gated by ``scan_en``. The scan ports stand in the
RTL, and the chains are stitched in the layout by location after the first
global placement. Once the clock tree stands, the flops of each chain are
reordered by the clock buffer that drives them (same members, length and
inversion), and the chain file that the scan shift check reads is written
again.

Clock gates are ``ICGx2_ASAP7_75t_L`` cells (``ICGx4`` at the SRAMs)
behind the wrapper ``lpm_clock_gate``, with ``scan_en`` on their test
enable. They gate the index entries, the holding register, the node registers and each macro's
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
     - 250 ps to the input registers
     - input delay 375 ps, minimum 10 ps
   * - ``key_ready`` out
     - 275 ps
     - 250 ps from the register
     - output delay 375 ps
   * - ``result_*`` out
     - 345 ps
     - 260 ps from the output registers
     - output delay 365 ps
   * - ``upd_*``, ``rst_n`` in
     - band register, one cycle
     - 265 ps to the input registers
     - input delay 360 ps
   * - ``host_rx_*``, ``host_tx_*``
     - 500 ps
     - 470 ps (top only)
     -
   * - ``scan_*`` in ``shift``
     - 1.5 ns
     - 3.5 ns
     - 1.5 ns
   * - ``scan_in`` in ``func``
     - 260 ps
     - 265 ps to the chain heads
     - input delay 360 ps

The table gives release 1.5's budgets at 625 ps, and the section Release
1.5 derives them. Times inside the slice are before the 20 ps of
uncertainty. The top's key and result paths are port buffers and wire only.
The strips stand against the die's east edge, so the result paths keep
20 ps for the 5 um margin and a buffer at each port, and the key paths get
100 ps for the 104 um west margin, its wire and its repeaters (about 90 ps
as routed). The band-to-slice hop of the update bus is about 210 um on M7
to ``u_slice3``, with repeaters in the channels, and the top gets 360 ps
for it.

Every input is driven by ``BUFx4_ASAP7_75t_L``, clocks included, and every
output sees 10 fF.

The static IR-drop limit of 3% per rail is shared equally: 1.5% in the slice
and 1.5% in the top. Each ``fakeram_256x64`` counts as 3 mW, read every
cycle (an estimate).

Floorplan
---------

The die is a 2:1 rectangle, long side east-west. A band of at least 56 um
along the north edge holds the host path and the staging macros. Below it
stand the four slice strips, with 10 um channels between band and strips and
between strips, a 5 um margin at the east edge and the rest of the width at
the west edge, as derived below. The channels hold only
the top's routing, repeaters and clock buffers. A 35 x 35 um keep-out for the
chip's voltage and temperature monitor has its centre 80 um east of the
die's centre line and its north side 10 um inside the die. It lies within
the band, which is laid out around it.

At the mission's estimates (70,000 cells and 14,045 um2 of macros in a
slice, 62% utilization) a slice needs about 35,800 um2, a strip of 640 x
56 um in a die of 650 x 325 um. Trial synthesis gave far less logic: 13,997
cells at 64 entries and 16,291 cells (3,007 um2) at 80, the top of the
sizing parameter's range, which the design now uses. No entry count comes
near 70,000, so the planned slice size is corrected to about 18,500
synthesized cells, 19,500 as placed and 32,000 after the clock tree, hold
repair and routing, and the outline follows from that figure.

The strip's height is set by routing, not by the die. The macros are 42 um
tall and stand flush with the north edge, and M5 over them runs north and
south, so every east-west wire past the macros runs on M2 and M4 in the
rows under them. With A the slice's area at the floorplan (14,045 um2 of
macros, 3,387 um2 of cells and 151 um2 of taps, 17,582 um2 in all), a 2:1
die of the strips' own width would give a strip 47.52 um tall with 5.5 um
of rows under the macros, whose global route overflowed by 52,271 tracks
(runs/slice_route.rst). The strip is therefore 54.00 um tall (200 rows),
with 12 um of rows under the macros, a height at which a macro flush with
the north edge stands on the M4 track grid. At 62% starting utilization it
is A / (0.62 x 54.00 um) = 525.2 um wide.

The die's height is the stack of the south margin, four strips, four
channels and the band of at least 56 um:

* 5 + 4 x 54.00 + 4 x 10 + 56 = 317 um, rounded up to 317.25 um (whole rows)
* a 2:1 die is then 634.50 x 317.25 um (die_area_um2 201,295)

The die is wider than the strips need, so the strips stand against the east
edge with a 5 um margin, where the result paths are tight, and the 104 um
west margin holds the key ports' wires and buffers. The band is 56.11 um
tall, from y = 261.14 um, where the strips' placement grid of 0.048 um
leaves its south edge.

Inside a strip the levels' macro rows stand about 1 um apart, and the
index takes the 103 um that they leave at the west end. Rows narrower than
4 um beside the macros are cut, so that no cell stands where its wires
could leave only by a gap's own tracks. The pin channels hold the levels'
node registers and word copies at up to 50% density, and the rows under the
macros are held to 30%, to keep their tracks for the wires along the strip.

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

RTL freeze
----------

The RTL is frozen at commit dbfe073, with ``RANGE_COUNT`` 80. Its RTL files
are those last changed by commit 6e6c4ce. The outline that 62% starting
utilization gives the slice is 54.00 x 525.20 um, and the die derived from
it above is 634.50 x 317.25 um. From here on every RTL change needs a
reason from a report, a review or a failing test. These changes have
followed:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The lookup chains run through the slices from ``u_slice3`` to
       ``u_slice0`` and then the band (commit c656e1c)
     - The earlier order made scan insertion rewire 16 partition inputs,
       which sign-off's equivalence checks failed
   * - The Ping command (release 1.3, from the patch of release 1.2)
     - The interface's section Ping; release 1.2 carried it as an ECO
   * - ``key_ready`` is loaded from the slice's reset input as well
       (release 1.3)
     - Design review P9: a key was taken at the edge at which the slice's
       logic is reset

Memory list
-----------

A script reads the kit's memory views at build time and writes the reduced
list without the 256x128 shape. The flow takes macro views only from that
list, and a check fails if any netlist holds an instance that the list does
not have.

Release 1.5: the 1.6 GHz speed grade
------------------------------------

Release 1.5 runs ``lookup_clk`` at 625 ps (1.6 GHz) at the same slow corner
(SS, 0.63 V, 100 C, 5% OCV, extracted), in the same outline, with the same
25 stages and 3.875 lookups per cycle, as a new base of both levels built
from RTL at all layers. It carries release 1.4's function (the commit count
in a commit's response) in the RTL, the model and the bench. The host clock,
the scan clock, the uncertainties, the port budgets outside the block, the
84 macros, the cell ceilings, the SLVT share and the IR drop limit stay.
Each level's sign-off configuration holds the lookup clock's period in the
func mode to 0.625 ns by a goal, so that a run at a slower clock fails.

Trial
~~~~~

Release 1.4's function at 625 ps was placed at both levels with release
1.3's floorplan, Vt plan and clock plan, the top on release 1.3's slice
views, and both were carried through the clock tree. ``make stage-paths``
tabled the worst setup slack of each stage on those databases, with the
estimated wires and the built tree (runs/release_1_5.rst, section Trial).
At placement, with ideal clocks, every stage of both levels met 625 ps.
After the tree:

.. list-table::
   :header-rows: 1

   * - Stage or path, slow corner, trial tree stage
     - Worst slack (ps)
     - What binds
   * - Slice stage 1, input registers
     - +1.3
     - the key wire across the index to five key copies
   * - Slice stage 2, index compare
     - +11.0
     - a chain of 12 gates for each 24-bit compare
   * - Slice next address, levels 1 to 6
     - +14.9 to +25.9
     - popcount and add
   * - Slice result ports
     - +18.4
     - the output register's clock to output and the port buffer
   * - Slice SRAM inputs, levels 1 to 6
     - +60.3 to +141.3
     - the word copies' write address and the write token's select, before
       hold repair
   * - Slice SRAM reads, levels 1 to 6
     - +97.2 or more
     - clock to data, bank mux and wire
   * - Top, key port to a slice's input registers
     - -28.2
     - release 1.3's slice view, whose key inputs were allowed 295 ps
   * - Top, scan input to a slice's first scan register (func mode)
     - -9.6
     - the same view's scan inputs, allowed 270 ps
   * - Top, update bus to ``u_slice3``
     - +86.3
     - band register, 210 um of M7 and repeaters
   * - Top, result ports
     - +16.7
     - the slice's output view and the port buffer

The trial's slice then missed setup by 7.4 ps at the global route on an
update input register behind the delay cells that its hold needs, and its
ECO ran out of hold buffers. The first build with the budgets below, which
kept the RTL, read -45.0 ps on the index compare at the tree stage, with
the key copy that launched it clocked 80 ps after the compare's register.
The compare's 12 gates (about 470 ps at the slow corner) leave no room for
such a skew, so the compare is the one RTL change. Every other stage keeps
margin once the ports' budgets are split again, so the grade needs no other
RTL change, no new register and no change of the floorplan.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

A stage has 605 ps after the 20 ps of setup uncertainty. The port budgets
count from the mean clock arrival at the level's registers, as the
constraints set them.

*SRAM access (stages 5 + 3(L-1)).* The macro's clock gate is hung where
the macro's clock comes 30 ps before its registers' mean by the tree's
estimate at the slow corner. The macro wants 50 ps of setup and 50 ps of
hold at its pins by its typical view, derated by 10%. With a lead of t_s
at the slow corner and t_f at the fast corner, an access path has at most
605 - t_s - 55 ps at the slow corner and must take at least 55 + 8 - t_f ps
at the fast corner, the 8 ps being the hold uncertainty. At the aim of
30 ps that is 520 ps. On the routed wires of the first build of the new
base the 20 macros' clocks came from 23 ps before to 12 ps after the
registers' mean at the slow corner, and from 20 ps before to 5 ps after it
at the fast corner, so the window lies differently for each macro and the
tightest is a macro clocked late. The window is about 487 ps wide wherever
the macro's clock stands, so moving it trades setup for hold cells and
gains nothing. The address registers stand at the pin channels, and the
paths that bind are the write address of each level's word copy and the
write token's select, which reaches all 64 address and data pins of a
level. Release 1.3's worst macro input had +27.4 ps at 690 ps, which would
be -37.6 ps if the same path lost the whole 65 ps. The new base is judged
on its own routed paths instead: in its first routed build the macro
inputs had +12.1 ps (level 1) to +80.8 ps (level 2) at the slow corner
with the extracted wires, after hold repair. The release record gives the
figures of the release run, and the integration notes' memory macro table
gives them per trie level.

*SRAM read (stages 6 + 3(L-1)).* Clock to data is 218 ps, 240 ps derated.
At the aim of a 30 ps lead, the bank mux, the wire to the node register
and its setup get 625 + 30 - 20 - 240 = 395 ps, and 30 ps less where a
macro's clock comes at the registers' mean. The trial read
+97.2 ps or more at the tree stage, and release 1.3 +167.1 to +247.1 ps
routed at 690 ps.

*Next address (stages 7 + 3(L-1)).* A 16-bit popcount and a 9-bit add, with
the leaf select beside them, read +14.9 to +25.9 ps at the trial's tree
stage. It is the tightest logic stage once the compare is a tree, and gets
no change: the flow's repair and the Vt plan close it.

*Index compare and priority select (stages 2 and 3).* At ``RANGE_COUNT``
80, five key copies of 24 bits each feed 16 of the 80 comparators.
Written as one compare, synthesis built each as a chain of 12 gates, about
470 ps at the slow corner. The compare is now a tree of six 4-bit compares
that combine in three levels, the more significant group of each pair
deciding first, which halves the depth: at placement the stage went from
+33.9 to +94.3 ps, and in the first routed build it kept +10.2 ps at the
slow corner with the tree's skew and the extracted wires. The priority
select, a prefix OR over 80 bits in seven levels, read +70.7 ps at the
trial's tree stage.

*Keys.* Outside the block the keys take 275 ps. The plan gives the top's
port buffer and 104 um of repeated wire 100 ps, and the slice's input
registers 250 ps, 230 ps after uncertainty (input delay 375 ps). In the
first routed build the top's key path took 53 ps at the slow corner (a
port buffer and three repeaters), the slice's view 229 ps, and the worst
key path across the partition boundary kept +7.0 ps in flat timing. The
trial's -28.2 ps came from release 1.3's view, which let the slice use
295 ps, and from the tree stage's estimate of the top's wire (139 ps for
the same four cells). The minimum input delay at the slice is 10 ps, against
the top's minimum of 0 ps at its key ports, both counted from the level's
mean clock arrival. With a minimum of 0 at the slice, an input register
that the tree clocked late stood 1.4 ps short of hold with no setup margin
for a delay cell, and the ECO's hold repair ran out of buffers. In the
first routed build the top's key path took 47.5 ps at the fast corner, and
the worst key hold at the slices' pins, timed with their views, kept
+38.2 ps. Flat timing across both levels holds these paths at every corner
and is the check of this budget.

*Results.* Outside 345 ps; the channel and the port buffer 20 ps; the
slice's output registers 260 ps, 240 ps after uncertainty (output delay
365 ps, unchanged).

*Update bus and slice reset.* The band's register, 210 um of M7 with a
repeater in each channel, and the offset between the band's clock and the
slices' take the top's part of the hop. The slice's input registers were
left 205 ps after uncertainty and missed setup by 7.4 ps at the trial's
global route, behind the delay cells that their hold at the fast corner
needs. The top now gets 360 ps and the slice 265 ps, 245 ps after
uncertainty, with a minimum input delay of 0 at the slice. In the first
routed build the update bus kept +71.1 ps of setup to ``u_slice3`` at the
slow corner, and +106.1 ps of hold to ``u_slice0``, the nearest, at the
fast corner, both with the slices' views. The slice's scan inputs, the
chain heads, keep the same 360 ps in the func mode, since at 400 ps a head
on a shadow gate that the tree clocks late needed more hold delay than its
setup allowed and ran the ECO out of hold buffers. The top's scan inputs
then get 260 ps outside in the func mode, in place of 300 ps, which the
first clean run missed by 5.5 ps in flat timing from a south scan port to
``u_slice3``. In the func mode ``scan_en`` holds the scan muxes to their
data inputs, and the locked limits time the scan ports in shift alone.

Clock plan
~~~~~~~~~~

The trunk, the taps' delay buffers and the macro gates' rule (30 ps early)
stay. Two rules change:

* The index's 80 shadow-entry gates are hung so that their registers
  launch 8 to 12 ps after the active registers' mean arrival, by the
  tree's estimate at the slow corner, rather than at it. The commit copy's
  hold margin then comes from the clock rather than from delay cells
  (runs/slice_hold_cells.rst, where aims of 6 and 12 ps gave a mean of 9.4
  and 18.4 ps on the routed wires at the fast corner). A gate that finds
  no buffer in the window keeps the place nearest to it, earlier or later.
  The lag moves hold onto the paths that end at a shadow register (the
  index write data from the update input registers, the entry gates'
  enables and the scan hops into the shadow set), whose delay cells the
  hold repair adds, and costs the copy's own setup no more than the lag
  over a path of a few cells. Every one of these paths is timed, at every
  corner, by the flow's repair and by sign-off; the release record counts
  the hold cells by the ends that they feed.
* The top's tree builder clusters leaves of at most 36 registers within
  60 um, the clustering that it chose for the band by default, so that the
  band's tree keeps its clustering from build to build. The release record
  gives the band skew of every build that it names, at each corner.

The band's skew stays held to 30 ps at each corner, measured on each build.

Scan enable tree
~~~~~~~~~~~~~~~~

A scan enable buffer joins the fence of its sinks where they all stand in
one. In the first build of the new base, synthesis left ``scan_en``
unbuffered at the top, the scan stitching built 186 enable buffers among
the band's registers, and the legalizer pushed them out of the band's
fence by up to 540 um, into the channels and margins, where they displaced
17 of the 19 spare gate groups that stand there. The floorplan check then
found a row point 178.5 um from the nearest group, against a reach of
85 um.

Vt plan
~~~~~~~

Synthesis maps with LVT first and SLVT where the clock needs it; layout
repairs with both and swaps cells to RVT afterwards where setup slack
allows. Release 1.3 ended with 1.9% SLVT in the slice and 10.0% at the
top, against 28% at each level, and the first routed build of release 1.5
with 2.4% and 10.8%. SLVT cells are about 15% faster than LVT and leak
about ten times more. A faster cell on a short path needs more delay at the
fast corner, so the record gives the hold cells of both levels against
release 1.3's.

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification counts each 256x64 macro at 3 mW read every cycle, a
figure set at 1.45 GHz, and the sign-off configuration keeps it. Read every
cycle at 1.6 GHz a macro draws 3 mW x 690/625 = 3.31 mW. Its Liberty gives
2.69 pJ of clock energy a cycle and 0.13 mW of leakage, which is 4.03 mW at
1.45 GHz and 4.43 mW at 1.6 GHz with the clock never gated (typical only,
an estimate). Sign-off adds each macro's pin power from the activity to the
3 mW, and the top counts each slice by its own grid, so at the top the
staging macros set the drop. Release 1.3's top read 1.37% against 1.5%.
The same analysis with every macro at 3.31 mW on the first routed build of
the new base read 1.51% on VSS at ``u_staging.u_bank0_low``, whose M4 pins
met the band's M5 straps only every 10.8 um.

The band's grid is therefore planned again: its M5 straps, which serve the
band and the channels, stand 7.2 um apart instead of 10.8 um. Straps at
the slice's 2.976 um over the staging macros alone were tried first; they
moved the drop onto the 8 um rows between the macros (1.51% on VDD),
which the band's straps still reached only every 10.8 um, and left the
global route one track short there. At 5.4 um across the band the drop
fell to 0.68%, but the repair's global route left one or two tracks of
overflow on M3 or M4 in the channel between two staging macros, where the
straps' via stacks to the rails meet the host path's wires. The M8 and M9
mesh and the slice's grid stay, and the top's global route cuts M3 by 0.15
like M2 and M4. The release record gives sign-off's drop at 3 mW and the
drop with every macro at 3.31 mW at both levels.

Spare cells at 625 ps
~~~~~~~~~~~~~~~~~~~~~

The spare groups stay in both levels with the same content, reach and
share (section Spare cells). A change mapped onto them may assume only
what the layout fixes: each spare gate is the LVT cell placed in its group,
each unused spare register has become ``SDFHx1_ASAP7_75t_R`` by the
threshold swap, and every spare input sits on its group's tie net. It may
assume no timing margin. Release 1.4's cone (a decode net with eight new
loads and AO32 spares up to 41 um away) met 690 ps with 20.1 ps to spare by
the flow's timing, so the same mapping would miss 625 ps by about 45 ps.
The metal-only ECO stage times each mapping at 625 ps and the route gate
fails a negative slack, so a change that the spares cannot meet goes to the
all-layer ECO. CI runs the stage's test change on the new base, and the
release record gives its slack.

RTL changes for release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - Report at 625 ps
   * - Each index compare is a tree of 4-bit compares
     - 2
     - First build of the new base, tree stage: ``index_key_s1[49]`` to
       ``u_index.at_or_below_q[32]``, -45.0 ps through 12 gates; with the
       tree, +94.3 ps at placement and +10.2 ps routed

The work of each stage, the latency and the registers stay.

Release 1.3
-----------

Release 1.3 is a new base built from RTL at all layers. It carries three
changes against release 1.2, and nothing else in the RTL changes.

Ping command in the sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Ping command of release 1.2 (section Release 1.2 below) is part of the
RTL, the reference model and the bench, so the base no longer depends on a
netlist patch. Its registers are placed with the rest of the band and
clocked by the tree that the flow builds, and the cones that the netlist
patch duplicated are gone. The functional ECO's rules stay in
flow/eco.mk and flow/eco for the next change. Release 1.3 left ``eco/``
empty, release 1.4's change stood there at its own commit, and release
1.5 carries that change in the sources.

Lookup reset edge
~~~~~~~~~~~~~~~~~

A slice learns of a lookup reset one edge before its logic is reset,
because its reset input comes from the band's reset register and the slice
registers it once more before use. ``key_ready`` is now loaded from the
reset input as well as from the write slot, so it is low when sampled at
edge E+4, the first edge at which the slice's registers are reset, and at
every later edge of the reset. Its rise at E'+4 is unchanged, because the
slice's reset register still holds it low until then. The latency of 25
cycles, the throughput and the first key after the release (E'+5) are
unchanged (the interface, section Lookup reset). All four slices see the
same reset input edge.

The change adds one path inside the slice, from the ``rst_n`` pin to the
``key_ready`` register, under the same 400 ps input budget as the reset
register. It costs neither port anything:

.. list-table::
   :header-rows: 1

   * - Path, slow corner, routed slice
     - Release 1.1
     - Release 1.3
   * - ``rst_n`` to the reset register
     - +56.4 ps
     - +60.8 ps
   * - ``rst_n`` to the ``key_ready`` register
     - none
     - +59.3 ps
   * - ``key_ready`` register to its port
     - +79.3 ps
     - +113.9 ps

The key inputs are unchanged. The figures come from the flow's routed
databases of each release, timed against the slice's functional
constraints with the extracted wires of the slow corner.

Spare cells
~~~~~~~~~~~

Spare cells let the next functional change be made in the metal layers
alone. They serve no function until a change uses them. Groups of them are
placed in both levels after global placement, by flow/common/spares.tcl at
the sites that flow/spare_sites.py finds.

A group holds the gate classes that the Ping ECO needed most, and two
registers:

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Count
     - Basis in the Ping ECO (runs/release_1_2.rst)
   * - ``SDFHx1`` scan register
     - 2
     - 80 of its 219 cells were registers
   * - ``INVx2``
     - 2
     - 42 of its 139 gates were inverters
   * - ``AND2x2``, ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 14 AND2, and simple gates among the 57 others
   * - ``OA222x2``, ``AO32x1``, ``AO22x1``
     - 1 each
     - 16 OA222 and 10 AO32, the usual next-state and select gates
   * - ``BUFx4``
     - 1
     - 57 of its 79 repair cells were slew and load buffers
   * - ``TIELOx1``
     - 1
     - Ties the group's inputs

A group takes 6.2 um of row. Every input of its 11 cells is on the
group's own tie-low net, and no output is connected. A change cuts an
input from the tie net and joins it to its signal in the metal layers, and
joins an output to its loads, so that the tie cell stays within reach of
every input. A logic 1 comes from one of the group's inverters, whose
input is low, or from its NOR2 once both inverters are taken. ``SDFHx1`` has only the inverted output QN,
so a change that needs Q takes one of the group's inverters as well.

The slice holds 28 spare registers, 126 spare gates and 14 tie cells, the
top 12 registers, 225 gates and 25 tie cells. A change as large as the Ping command (80 registers, 139 gates and 79
repair cells) is beyond them and needs the functional ECO on all layers,
whose rules stay in flow/eco.mk. A change that fits the spares goes through
the metal-only ECO stage (section Metal-only ECO below).

The groups are spread so that every point of the free rows lies within a
stated reach of a group's centre. The Ping ECO legalized its new cells up
to 54 um from the place they were wanted and hung its registers within
40 um of a clock leaf, so the slice's reach is 40 um. The top's rows cover
78,171 um2 around the partitions, almost all of them empty, while every
top register stands in the band (design review R8 of the first review).
The top therefore has two kinds of group:

- Whole groups, as in the slice, cover the band's flip-flops as global
  placement puts them, at a register reach of 30 um: every band flip-flop
  has a spare register within 30 um, so a register that a change adds
  beside band logic finds one near the clock leaves that serve that logic.
  They join the band's region group, since the legalizer keeps every other
  cell out of the band.
- Groups of the gates alone (the whole group without its two registers,
  10 cells with the tie cell) cover the free rows that the whole groups
  leave at the reach of 85 um. No register may stand outside the band, so
  a spare register there would serve no change.

A register reach of 25 um would take 9 whole groups and 288 cells, over 2%
of the cells placed with them; 30 um takes 6 whole groups and 19 gate
groups, 262 cells. flow/spare_sites.py samples the free rows (2 um apart
in the slice, 4 um at the top) and covers them greedily at the reach less
a legalization margin (5 um in the slice, where the rows are full, and
3 um at the top), with the whole groups' sites counted first at the top,
and then drops every group that the others make redundant. The top's
whole groups cover the band's flip-flops from the globally placed DEF of
the scan stitching stage, on a 2 um grid.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach
     - Groups
     - Cells
     - Share of placed cells
     - Share of free row area
   * - ``lpm_slice``
     - 40 um
     - 14
     - 168
     - 0.64% (of 26,179)
     - 0.30%
   * - ``lpm_top``
     - 85 um; registers 30 um
     - 25 (6 whole, 19 of gates)
     - 262
     - 1.64% (of 15,974)
     - 0.04%

The shares are those of the final databases of the release run recorded in
runs/release_1_3.rst. At most 2% of a level's placed cells may be spares,
counted when they are placed.

In release 1.3's first layout the top's 21 groups were all alike and none
stood in the band: its 42 spare registers stood 4.1 to 597 um from the
nearest clock leaf, two of them within the Ping ECO's 40 um (design review
R8). With the whole groups in the band, ``make spare-clock-reach`` puts the
top's 12 spare registers 2.0 to 15.3 um from the nearest clock leaf and
the slice's 28 spare registers 1.2 to 7.7 um from one, and fails when a
spare register stands farther than 40 um from every leaf; ``make signoff``
runs it on the final databases. A leaf is the driver of a net that clocks a
functional register, and the distance is the Manhattan distance between the
cells' origins, which bounds the clock wire that a change must add.

The requirements ask that every cell serve the function and that scan be
full. The spare cells are the written exception to the first: they serve
no function until a change uses them. Full scan holds for every
functional register, and the spare registers, which hold no state of the
design, are listed apart by the floorplan and scan check.

The gates, the tie cells and the tie nets are dont_touch, so that repair
neither resizes nor buffers them and the threshold swap of the timing ECO
leaves them. The gates therefore keep the LVT flavour in which they are
placed. The registers are not dont_touch, because the tree builder stops on
a dont_touch register. Their clock pins are on the tie net, so they are no
sinks of the tree and have no timing paths that repair could act on. The
threshold swap after routing, which turns every cell with 25 ps or more in
hand into RVT, therefore turns every unused spare register into
``SDFHx1_ASAP7_75t_R``. That costs a change nothing in leakage and little in
speed, because a spare register that a change takes starts a path of its
own at the next clock edge. The mapping of the metal-only ECO takes a spare
of the wanted function in whatever flavour it has and assumes nothing of
its timing: the stage times the patched top with the spares' own flavours,
and a miss must be met by a better mapping or the all-layer ECO. Spare registers join no scan
chain. A later change that uses one joins its clock pin to the nearest
leaf of its clock or clock gate and its scan enable to a near leaf of the
scan enable tree, as the Ping ECO did for its new registers, and puts it
into a chain of its clock, between two registers of its own clock leaf
where it can (section Metal-only ECO). The floorplan and scan check
holds the spares' count, the mix of each kind of group, the reach, the
top's register reach and the ties on the placed level, and lists the spare
registers as off the chains while it holds every other register to one.
The cell-class count gives spares a class of their own.

Sign-off reads the spares like other cells. Its structure, equivalence,
RTL and gate simulation checks passed on both levels with them
(runs/release_1_3.rst): the unloaded outputs and the registers with a tied
clock drive nothing that a check compares. A spare register that a
change uses takes the name of the change's register: the equivalence proof
of the metal-only ECO's test change stayed undecided while its four
registers kept their spare names, and passed once they took the names of
the patched RTL (runs/metal_eco.rst).

Metal-only ECO
~~~~~~~~~~~~~~

A change that fits the spare cells is made in the metal layers alone by
``make metal-eco`` (rules in flow/eco.mk), on the routed top:

1. The patches in eco/ (or ``ECO_PATCH_DIR``) are applied to a copy of the
   sources, as for the all-layer ECO.
2. Synthesis maps the patched top onto the spare masters alone, with the
   plain flip-flop that a spare scan register stands for and the tie cells;
   flow/eco/spare_cells.py bars every other cell.
3. flow/eco/netlist_patch.py derives the patch from that netlist and the
   top's own synthesis: every endpoint whose function changed, the new
   registers, and the fan-in cones that feed them. A net of the cone whose
   function over 1,024 random patterns equals that of a net of the routed
   top is taken from the layout, and the cone stops there. The equivalence
   proof confirms every such reuse. Constant nets, spare cells and tie
   cells are never reused. A net that is rarely true can still match
   another over the patterns, and the proof then fails; the patch is then
   derived again without the routed netlist (``--layout``), at the cost of
   copying the whole cone. A patched RTL may keep (``keep``) the nets that
   it wants reused, since synthesis otherwise merges them into new logic.
4. flow/eco/metal_eco.tcl maps each cell of the patch onto a free spare of
   its function in any threshold flavour (a spare is free while all its
   inputs are on its group's tie net and no output is connected). The cost
   of a spare is the wire it needs to the cell's fixed pins and ports and
   to its patch neighbours; registers are mapped first, then the logic, and
   each round maps the cell whose best spare is furthest ahead of its
   second best. A spare of another class may stand in for a cell, at a
   cost of 10 um of wire (``eco_metal(stand_ins)``, table below). A spare
   farther than 150 um from the place that its cell is wanted stops the
   stage. A tie-low cell of the patch takes the nearest group's tie net.
   A logic 1 (a tie-high cell, or a stand-in's pin held high) takes the
   output of a free inverter of the stand-in's group, else of its NOR2,
   else of the nearest group that has one free, and the stage stops when
   none is left. A rewired output port keeps its port buffer, whose input
   moves to the patch's driver. Cells that the patch leaves unloaded stay
   in place. A spare register takes the name of the patch's register.
   reports/metal_eco_spares.txt tables each patch cell with its spare,
   group, stand-in and distance, and the spares left free by class.

   .. list-table::
      :header-rows: 1

      * - Cell
        - Stand-in
        - Pins held high
        - Pins left on the tie-low net
        - Condition
      * - AO22
        - AO32
        - A3
        - none
        - none
      * - AO32
        - AO22
        - none
        - none
        - the cell's A2 and A3 share a net, which takes A2
      * - AND2
        - AO22
        - none
        - B1, B2
        - none
      * - AND2
        - AO32
        - A3
        - B1, B2
        - none
      * - Inverter
        - NOR2
        - none
        - B
        - none
      * - Inverter
        - NAND2
        - B
        - none
        - none

5. Each new register hangs on the nearest leaf of its clock and a near leaf
   of the scan enable tree, and enters a chain of its clock between two
   registers of its own leaf where it can, so that its scan hops share a
   leaf and keep their hold.
6. Only the nets whose pins changed lose their wires and are routed again,
   on the layers that the change's settings name (``eco_metal(signal_layers)``
   in settings.tcl beside its patches). The router moves the wires of
   neighbouring nets whatever their marks, and a routed top whose top
   routing layer is lowered left it with 38,976 violations. Every untouched
   net with a wire above the change's top layer is therefore made special
   for the routing, with its shapes as special wires, and gets its own wire
   back afterwards. The router may still move other nets, on the change's
   layers alone. A touched net loses its whole wire, so the stage stops
   when a touched net has a wire above the change's top layer. The stage
   adds, removes, moves and resizes no cell, repairs nothing, and fails if
   a cell of the routed top has changed or the router leaves a violation.
   Its timing report at both corners says where the patch stands, and
   ``make route-gate-metal-eco`` (a step of ``make signoff`` and of CI for
   the release's change) fails on a router violation or a negative slack
   that signoff/pending does not list. A miss must be met by a better
   mapping, more layers or the all-layer ECO.
7. The finish, GDS merge and picture follow as for the all-layer ECO.
   ``make check-metal-eco`` holds every component of the ECO's final DEF to
   the routed top's (same master, place and orientation, none added or
   removed), ``make equiv-metal-eco`` proves the ECO's netlist against the
   patched RTL, and ``make check-scan-metal-eco`` shifts through every
   chain.

The bound of 150 um is the spread of one change's spares at the top: a
test change of 4 registers and 19 gates (the run record Metal-only ECO: the
test change) took seven AO32 spares, the six of the band's whole groups and
one of a gate group below the band, the farthest 102 um from its place. The
bound stops a mapping that would cross the die. It does not make timing,
which the stage's report and the route gate judge.

Release 1.4: the commit count in a commit's response
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 is the first change on release 1.3's routed top, made in the
metal layers alone. A commit's response with status OK carries in bits
39:32 the commit count with that commit included, as the interface gives
it under Checks and responses. Release 1.3's RTL, constraints and flow
scripts stay, so ``make signoff`` still rebuilds release 1.3. The RTL, model
and bench changes are patches in eco/, and eco/settings.tcl holds the
change's layers.

The update engine already holds both values that the response needs. The
ping's count (the count gated by the ping's opcode and status) feeds the
response FIFO, and the count register's next value, which in the answer
cycle of an executed commit is the count with that commit included, feeds
the register. The patched RTL names both as kept nets and gives

.. code-block:: text

   response_count = ping_count | (commit_response ? count_next : 0)

where ``commit_response`` is the commit's opcode with ``executing``, the
engine's flag that the command passed the decoder's checks and was not
refused while halted. A commit that failed a check reaches the engine as a
no-op with its status, and a commit refused while halted has the halted
status, so ``executing`` is low for both and their bits 39:32 stay zero. The
next value is zero in a cycle of lookup reset. The engine's reset, the
count's clear and the flush that stops every push into the response FIFO
all come from one register, the band's synchronized lookup reset, so no
pushed response differs. The engine also marks a command during which the
flush is raised, by either reset, and drops that command's response at its
end, so a commit that outlasts a host reset's flush still counts and is not
answered. The patch is then eight cells, one for each count bit, each an
AO32 whose A inputs share the ping's count bit and whose B inputs take the
commit decode and the next value. It reuses 17 nets of the routed top and
moves the 64 data inputs of the FIFO's count bits (eight entries of eight
bits) to the new nets. It adds no register, so the clock tree and the scan
chains stay.

The eight cells take the AO32 and AO22 spares of the four groups nearest to
the response FIFO, the AO22 spares standing in for AO32 cells whose A
inputs share a net. The farthest stands 41 um from where it is wanted,
against the bound of 150 um. The decode net (an AND3 of the routed top)
gains eight loads, which is the change's longest net.

The change routes on M1 to M6 and the vias V1 to V5. Its wires join cells
up to 50 um apart in the band, where M2 and M3 are full and resistive. With
the stage's rule of holding the nets that reach above the change's top
layer:

.. list-table::
   :header-rows: 1

   * - Layers of the change
     - Setup after routing, slow corner (flow's timing)
     - Router violations
   * - M2 to M4
     - -51.5 ps
     - 0
   * - M2 to M5
     - -71.3 ps
     - 0
   * - M2 to M6
     - +20.3 ps
     - 0

The M2 to M4 run predates the stage's check of the touched nets' old
wires, which now stops it: the net ``_09253_``, one of the count's next
values, reaches M5 in release 1.3, so its removal alone changes M5. M2 to
M6 is therefore the fewest layers that route the change and meet timing.
The three runs took the same spares, before a fault of the AO22 stand-in
(its A2 pin left on the tie net) was fixed; the release layout on M2 to M6
gives +20.1 ps. M1 changes too, because the router reaches the cells' pins
on it. The masks that change are M1 to M6 and V1 to V5. The sign-off
configuration lpm_top_metal_eco lists every other layer as frozen: V0, V6,
M7, V7, M8, V8, M9, V9 and Pad.

The change's new cone runs from the engine's opcode and ``executing``
registers through the decode AND3 and the spare AO cell to the FIFO entries,
and from the count register through the next value's gates. Both start at
a band register and end at a FIFO entry on a gated clock, within one cycle
of 690 ps. The worst path of the release layout has 20.1 ps of setup slack
by the flow's timing, with the decode net's eight new loads its largest
delay. The margin belongs to this mapping: a later change that moves these
nets, or takes the band's last AO22 and AO32 spares, must be timed again,
which the route gate does.

Release 1.2: the Ping command
-----------------------------

Release 1.2 adds the Ping command (opcode 0x0) to the host path, as the
interface describes it under Ping. The tables' format, the slice and the
layout of release 1.1 stay. The change is made as an ECO on release 1.1's
routed top, so the frozen RTL, constraints and flow scripts still rebuild
release 1.1. The RTL change is a patch in ``eco/`` that the build applies to
a copy.

The change touches three units of the band:

- The decoder accepts opcode 0x0 with a data-beat field of zero and no
  range check. Only the next state of its opcode check changes.
- The update engine keeps an 8-bit commit count. A lookup reset clears it,
  and it steps in the engine's answer cycle of an executed commit, whether
  the response is pushed or dropped by a host reset. That is the cycle
  before the engine can take another command. A ping runs
  as a command that executes nothing and answers at once. Its response
  carries the count when its status is OK or halted. Both statuses have
  bits 1:0 clear and every failed status sets one of them, so the count is
  gated by the opcode and two status bits.
- The response FIFO's entries grow from 28 to 36 bits, with the count in
  bits 35:28, and the host-side output register with them. The new bits are
  written by the same per-entry clock gates and read under the same Gray
  pointers as the old ones, so the crossing keeps its scheme. The top drives
  ``host_tx_tdata[39:32]`` from them, where release 1.1 drove zeros.

The patched synthesis has 9,607 cells and 5,248 registers, against 9,430 and
5,168 for release 1.1: 80 registers (8 for the count, 64 in the FIFO
entries, 8 in the output register) and 97 gates more, 31 um2 of cell area.
The derived patch (``make eco-patch``) rewires 9 endpoints, the next state
of the opcode check and the 8 output ports, and adds 219 cells, the 80
registers and 139 gates of their fan-in cones.

ECO bounds
~~~~~~~~~~

The model and bench changes are patches in ``eco/`` too, applied to the same
copy, and the ECO's sign-off runs the patched bench on the patched RTL.

The ECO adds the patch's cells on free sites next to the cells that they
join, hangs each new register on the nearest existing leaf of its own clock
or clock gate, and puts it into a scan chain of its clock after the nearest
register of that chain. Each chain of a clock takes at most an equal share,
rounded up: the 72 new lookup registers go five to a chain into 15 of the
16 lookup chains, and the 8 host registers four to each host chain. The
ECO writes the chain file again. Each new register's scan enable joins a
leaf of the scan enable tree near it, eight new loads to a leaf at most.
Timing repair then works on the patch's cells and nets alone, with a hold
margin of 10 ps there against the flow's 3 ps, because sign-off read the
first ECO's new scan hop 6.7 ps worse than the repair had left it. The
sign-off configuration of the ECO bounds its figures, which count cells and
nets of the netlist, fillers aside:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Cells moved
     - 0
     - No cell of release 1.1 moves.
   * - Cells added
     - 650
     - The patch's 219 cells, one repair buffer on each of their 219 output
       nets, one hold buffer at each new register's D and SI pins (160),
       and 52 cells of margin for the scan hops out of the new registers
       and the paths that the new loads slow.
   * - Nets rerouted
     - 1,150
     - Every net whose pins change. The patch itself changes 285 nets (its
       own, the existing nets that its cells join, the 10 clock leaves and
       the scan hops). Each repair cell adds a net and changes one, and the
       bound above leaves 431 repair cells.

The removed cells are the eight buffers that drove ``host_tx_tdata[39:32]``
from a tie cell and the gate that fed the opcode check's register. The
fillers under the new cells go as well, and the finish fills the free sites
again.
