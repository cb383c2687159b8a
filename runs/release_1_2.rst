Release 1.2: the Ping ECO
=========================

Release 1.2 adds the Ping command to release 1.1's routed top as a
functional ECO. The slice, the frozen RTL and the flow scripts stay as
release 1.1 built them, and ``make eco-top`` runs the ECO on the top that
``make routed`` rebuilds. This record gives the patch, what the ECO did to
the layout, what sign-off read before and after, and the runs that failed
on the way.

Netlist patch
-------------

``make synth-eco`` synthesizes the RTL with ``eco/rtl.patch`` applied:
9,607 cells and 5,248 registers against release 1.1's 9,430 and 5,168.
``make eco-patch`` (flow/eco/netlist_patch.py) then compares every register
input, macro input and output port of the two syntheses by simulating both
on 256 random patterns of the registers, macro outputs and inputs. Nine
endpoints differ and 80 registers are new:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Change
   * - ``host_tx_tdata[39:32]``
     - Driven from the new output register bits instead of a tie cell
   * - ``u_decoder.header_opcode_ok``, input D
     - Opcode 0x0 passes the opcode check
   * - ``u_update_engine.commit_count[7:0]``
     - New, the commit count
   * - ``u_response_fifo.g_entry[0..7].entry_value[35:28]``
     - New, 64 bits of the response entries
   * - ``u_response_fifo.out_entry[35:28]``
     - New, the output register's count bits

The patch copies the fan-in cones of these endpoints from the patched
synthesis up to the registers, macros and ports: 139 gates (42 inverters,
16 OA222, 14 AND2, 10 AO32 and 57 others) and the 80 registers. The copied
cones duplicate some logic that release 1.1's layout has already, such as
the output register's load enable, because the gate names of the two
syntheses do not match.

Layout ECO
----------

The ECO stage (flow/eco/functional_eco.tcl) reads release 1.1's final top,
takes out the fillers, locks every cell and adds the patch. New cells go to
the mean place of the cells that they join, each new register is drawn to
the nearest leaf of its clock gate or clock, and the legalizer moves only the
new cells, at most 54 um. The sweep of dead gates removed nine cells:

.. list-table::
   :header-rows: 1

   * - Removed cell
     - Reason
   * - ``_13856_`` to ``_13863_`` (BUFx2, RVT)
     - Drove ``host_tx_tdata[32]`` to ``[39]`` from the tie cell, which now
       carry the count
   * - ``_13746_`` (AO32x1)
     - The old next-state gate of ``u_decoder.header_opcode_ok``

The 80 registers hang on 10 existing clock leaves, those of their own
clock gate for the FIFO entries, and join 11 leaves of the scan enable
tree, eight new loads a leaf at most. Each enters a chain of its clock
after the chain's nearest register: five into each of 14 lookup chains,
two into chain 7, none into chain 6, four into each host chain. The scan
ports and the other chains are unchanged.

Repair then ran on the patch's nets alone, with release 1.1's cells and
untouched nets held, and added 79 cells: 57 slew and load buffers, 21 hold
buffers at the new scan hops and register inputs, and one long-wire
repeater. Two routes of the changed nets left no router violation and no
antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage report
     - Sign-off ``frozen`` and ``goals``
     - Bound
   * - Cells added
     - 298
     - 298
     - 650
   * - Cells removed
     - 9
     - 9
     - the nine above
   * - Cells resized
     - 0
     - 0
     -
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 374
     - 380
     - 1,150

The ``frozen`` check found no change of ports, pins, pin order, outline or
placement beyond the nine removed cells. The stage counts the nets whose
wires it destroyed, sign-off every net whose wires differ.

.. image:: lpm_top_eco_cells.png
   :width: 600

The picture shows the band with the ECO's cells highlighted. Most of them
sit in the free rows along the band's south edge, beside the response
FIFO and the update engine.

Slack before and after
----------------------

Sign-off's slack check of release 1.1's top (the release run of a1f820a)
against the ECO's, in ps. Both read the same slice views.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func, slow
     - 23.8
     - 22.8
     - 22.6
     - 16.1
   * - func, typical
     - 90.7
     - 85.8
     - 12.0
     - 8.5
   * - func, fast
     - 125.7
     - 123.3
     - 6.1
     - 3.7
   * - shift, slow
     - 23.8
     - 22.8
     - 22.6
     - 16.1
   * - shift, typical
     - 90.7
     - 85.8
     - 12.0
     - 8.5
   * - shift, fast
     - 125.7
     - 123.3
     - 6.1
     - 3.7

Output ports kept at least 63.1 ps of setup and 68.9 ps of hold at every
corner. The worst setup path of 1.2 is a new one, from an entry's count bit
to the output register under the crossing's bound. The worst hold path is
one of release 1.1's own scan hops between two response FIFO entries
(``g_entry[5].entry_value[18]`` to ``g_entry[4].entry_value[18]``): the
new registers load the entries' gated clock leaves, which moves their
arrivals by a few ps, and the repair was kept off release 1.1's nets. It
keeps 3.7 ps at the fast corner, against 6.1 ps for release 1.1's worst.

Runs that failed
----------------

* The first ECO read the constraints before the patch, so its new output
  register had no ``set_max_delay`` of the response FIFO's read and timed
  the crossing as a synchronous path (-719 ps). The stage now reads the
  constraints again after the patch.
* The first sign-off of the ECO (--only, on the database of 1b5be9c)
  failed three checks. ``structure``: the copied cone of the output
  register's load enable drove ``host_tx_tvalid`` a second time; the
  derivation now gives a copy its own net unless the port is rewired.
  ``parasitics``: 140 nets had partial parasitics because the new
  registers' names kept plain brackets, which the DEF reader takes as a bus
  index; they now take the layout's escaped form. ``slack``: the new scan
  hop from ``u_response_fifo.out_entry[33]`` missed hold by 3.7 ps at the
  fast corner, where the repair had left it at 3 ps of margin; the patch's
  nets now get 10 ps.
* A hold margin of 10 ps over the whole top added 799 cells, since it
  padded release 1.1's own paths too. Release 1.1's untouched nets and
  cells are now held during the repair, which took the ECO to 298 cells.
* Joined at the scan enable port, the new registers loaded the long wire
  from the south edge and the repair added three buffers there. They now
  join the tree's leaves.

The sign-off configuration's function checks (design, bench, coverage,
mutants, gatesim) also failed once on the bench's 15 runs, against
sign-off's twelve. The four ping tests now run in sequence in the run
``test=ping``.

Release runs
------------

``make signoff`` from a clean clone of commit 7a3f385, with a read-only
copy of the reference folder beside it and an empty HOME, took 157 minutes
and passed all 17 steps:

.. code-block:: text

   signoff: PASS routed, 247 s
   signoff: PASS signoff-slice, 593 s
   signoff: PASS signoff-top, 4247 s
   signoff: PASS eco, 116 s
   signoff: PASS equiv-eco, 5 s
   signoff: PASS signoff-eco, 3884 s
   signoff: PASS scan-shift-eco, 20 s
   signoff: PASS flat-timing-eco, 58 s
   signoff: PASS targets-eco, 60 s
   signoff: PASS cell-classes, 32 s
   signoff: PASS xcheck-eco, 1 s
   signoff: 17 passed, 0 failed

   SIGNOFF PASS lpm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lpm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's database in that clone was byte-equal to the working build's,
which the partial sign-off runs in the section Runs that failed and after
them read (the same DEF sum), and its ECO stage reported the same figures. The runs recorded their figures in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure of ``lpm_top_eco``
     - Release 1.1's top
     - Release 1.2
   * - Bench runs
     - 11 of 11
     - 12 of 12 (the ping tests in one run)
   * - Coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.6%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Gate-level runs, synthesized and final
     - every run, four starts
     - every run, four starts
   * - Synthesized cells
     - 9,422
     - 9,599
   * - Placed cells, hold share (own count)
     - 15,873, 10.1%
     - 16,162, 10.2%
   * - Setup, hold (sign-off, worst corner)
     - +23.8 ps, +6.1 ps
     - +22.8 ps, +3.7 ps
   * - Flat timing, setup and hold
     - +10.6 ps, +6.4 ps
     - +10.6 ps, +3.8 ps
   * - Band clock skew, slow corner
     - 10.6 ps
     - 23.0 ps (limit 30)
   * - Partition clock pins skew, slow corner
     - 2.8 ps
     - 2.8 ps
   * - Static IR drop, worst rail (estimate)
     - 1.37%
     - 1.37% (VSS; VDD 1.01%)
   * - Power on the workload (estimate)
     - 363.0 mW
     - 363.1 mW
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0

The band's clock skew rose because the new response FIFO registers sit
at the south edge of the band, up to 54 um from the leaves of their
entry's clock gate, which the legalizer could not place them closer to:
the latest band register is now ``u_response_fifo.g_entry[1]``'s new bit,
23.0 ps after the earliest, under the 30 ps target. The scan shift
simulation passed all 18 chains of the ECO's top, with chains 0 to 5 and
8 to 15 five registers longer, chain 7 two longer and each host chain four
longer; the four-state check of the patched RTL passed.

Then ``signoff run signoff/lpm_top_eco.toml --release`` in the same clone
took 69 minutes and gave the release verdict, with the levels, goals and
record checks:

.. code-block:: text

   SIGNOFF PASS lpm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then wrote release 1.2's views (release 1.1's slice, the
ECO's top and the macro table) with their manifests, and its view check
passed 7 of 7, the partition views byte-equal to those that the ECO's
configuration names and its release report records.

The commits after 7a3f385 change the band picture's highlighting, a
bad-input test of the patch derivation in CI, the plan's wording, the tool
notes and these records; none changes a layout stage. A clean-clone CI run
of 0b841d2 passed 20 of 20 steps in 25.6 minutes.

Not checked: the ECO was run on release 1.1's top alone, and no second
patch was tried through the same scripts. Timing of the new registers rests
on the SRAM's typical-only view like every path of the top (estimates).
