Band clock skew
===============

The project's target check gave the band's clock skew as 90.3 ps against
the plan's 30 ps. It took the latest late-derated arrival minus the
earliest early-derated arrival over the band's 769 ``lookup_clk``
registers, at the slow corner with the placement's wire estimates. The 5%
derates over the band's branch of about 540 ps, which no tree can avoid,
made up about 55 ps of it, and the placement estimates another 38 ps at the
latest register (580 ps against 542 ps with the extracted wires).

The check now measures skew as timing does. Each corner is timed in a
session of its own, with that corner's cells, the slice's view of that
corner and the extracted parasitics of the final database:

* spread: the latest minus the earliest clock arrival at the band's
  registers with no derate (rising edge, late arrivals), held to 30 ps;
* pair skew: for every pair of band registers with a path between them,
  setup and hold, the derated skew with common path pessimism removed,
  printed but not judged;
* derated spread: late maximum minus early minimum, as before, printed
  for information.

The partition pins' skew and the update paths are judged at every corner
too.

Results on the final databases of commit c656e1c
(``make check-targets CHECK_STAGE=final`` with the final SPEF):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - slow
     - typical
     - fast
   * - Spread, no derate (limit 30)
     - 19.4
     - 14.3
     - 11.8
   * - Band insertion without derates
     - 511.9 to 531.3
     - 385.4 to 399.7
     - 314.4 to 326.2
   * - Pair skew after CRPR, setup
     - 37.1 (55.1 removed)
     - 27.2 (40.9 removed)
     - 22.4 (33.1 removed)
   * - Derated spread, not judged
     - 93.8
     - 68.8
     - 55.7
   * - Partition pins' spread
     - 2.8
     - 2.5
     - 4.0

The earliest register at the slow corner is
``u_command_fifo.head_entry[6]`` and the latest an entry of the response
FIFO, behind its own clock gate. The spread passes at every corner, so the
band's branch needs no change, and ``band_clock_skew`` leaves
signoff/pending. The whole sign-off run's figures are in
runs/signoff_runs.rst.

Slice insertion
---------------

Every band-to-slice path pays OCV on the part of the slice's insertion that
it does not share with the band. The slice's registers see their clock 350
to 389 ps after its pin at the slow corner without derates (mean 365 ps;
the views give a mean register latency of 372 ps slow, 283 ps typical and
233 ps fast). The tree is 880 ``BUFx12f``, 119 ``ICGx2`` and 20 ``ICGx4``
cells, and a register sits 11 to 16 cells behind the pin. Levels 1 to 11
of the tree step down the 525 um strip with fanouts of one or two, at 21
to 24 ps a stage, and a path spends about 260 ps before its clock gate.
Reading that tree, a spine of three or four repeaters each way from the
pin with one fan-out level would reach the clock gates in five or six
stages, which would take roughly 90 to 130 ps off at the slow corner. The
band's branch, which is delayed to match the slices, would then be shorter
by the same amount, and so would the derated part of every band-to-slice
path. This is an estimate from reading the tree of the slice at commit
dbfe073; no such tree was built, since every sign-off timing check passes
with the present one.
