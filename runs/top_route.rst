Top routing
===========

The top routes its signals on M2 to M7 and leaves M1 to M5 over the
keep-out to the floorplan's obstructions, which the global route checks
before it starts. It reads the slice through the views of the slice's
clock tree, since the slice is not routed yet.

Global route
------------

With the platform's cut of a quarter on every layer, the first global route
ended with an overflow of 4 on M6, at four gcells of the north band. There
the via stacks of the M8 and M9 mesh leave one or two M6 tracks, and the cut
leaves one track fewer than the wires need.

M6 and M7 carry about 2% of their capacity, so they now keep their full
capacity. A cut of a tenth still left 2 tracks of overflow. Without a cut
the route is free of overflow, and repair on the global routes took the
setup slack from -8.8 ps to 25.3 ps and hold from 4.5 ps to 7.1 ps.

Detailed route
--------------

The detailed route stopped after 11 rounds with 2,540 violations, no
longer falling. The finish stage then refused the wires, because
extraction found 77 shorts in them. The top has no final database,
parasitics or GDS yet.

Nearly all violations lie on M6, V6 and M5 above the north-west corner of
each slice, where the slice's upd_*, rst_n, scan_in and scan_out pins
stand two M5 tracks (0.096 um) apart, 128 upd_data pins in 17 um. M7 has a
pitch of 0.064 um, so the top cannot drop a via stack onto every pin, and
its M6 jogs break the end-of-line rules.

Two trials in a copy of the flow, with the slice's floorplan changed and
both levels built again from their synthesized netlists, found the fix.
With the north pins four tracks (0.192 um, three M7 tracks) apart, 362
violations were left, all M5 shorts of the top's wires with the slice's
obstruction, because the pins are only 0.084 um long and a via on them
reaches past their end. With the north pins also 0.4 um long, one violation
was left, a spacing fault between the top's scan_out[1] port and a VSS
strap at the south edge, which the top's pin placement must keep off the
straps.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Router violations
     - Setup, slow
     - Hold, fast
   * - Platform cut on every layer
     - 4
     - not routed
     - not timed
     - not timed
   * - M6 and M7 uncut
     - 0
     - 2,540
     - 25.3 ps (global routes)
     - 7.1 ps (global routes)
   * - Trial: north pins 4 tracks apart
     - 0
     - 362
     - 9.6 ps (global routes)
     - 6.6 ps (global routes)
   * - Trial: also 0.4 um long
     - 0
     - 1
     - 5.6 ps (extracted)
     - 6.3 ps (extracted)

On the last trial the finish stage ran through: setup slack 5.6 ps at the
slow corner and 124.7 ps at the fast one, hold 19.3 ps at the slow corner
and 6.3 ps at the fast one, with 19,887 cells. Its rows took about 1.8
million filler cells, which makes the final DEF 189 MB. These figures rest
on the slice's views from its clock tree and are estimates for the top.

Pins four tracks apart in the flow
----------------------------------

The slice now places its north pins four M5 tracks apart and 0.4 um
long, and the top keeps its own north and south pins off the M5 straps.
With the word-bus slice's views from its clock tree, the top was routed
through its finish. The global route was free of overflow on every layer,
and the detailed route ended with no violations and no antenna faults.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Cells
   * - Clock tree
     - 18.2 ps
     - 5.1 ps
     - 16,858
   * - Global route, after repair
     - 2.6 ps
     - 6.7 ps
     - 19,590
   * - Finish, extracted
     - -7.7 ps (TNS -62.9 ps)
     - 5.2 ps
     - 19,590

After extraction the setup slack is -7.7 ps at the slow corner and 98.0
ps at the fast one. The failing paths run from the slices'
result registers to the result ports (u_slice3 to result_tag[51], -7.7
ps, then u_slice1 to result_next_hop[33], -4.2 ps). Hold is 19.0 ps at
the slow corner and 5.2 ps at the fast one. These figures rest on the
slice's clock tree views and are estimates.

Decap cells placed before the detailed route were tried and dropped. The
decap cells alone cannot fill every gap, and the placement stopped on a
gap of 27 sites beside a tap cell. The finish still fills the rows with
plain fillers after routing.

On the routed slice
-------------------

With the slice routed, the top reads the slice's views written from its
final database with its extracted parasitics, one corner a session. The die
is 634.50 x 317.25 um, the strips stand against the east edge, and the top
routed with no overflow and no router violations. The ECO stage on the
routed top then took the setup slack from -16.6 ps to 0.8 ps.

Flat timing across both netlists with their parasitics read -8.6 ps on
u_slice0's result paths, although the top on the slice's views read +0.8
ps. Each of those paths carried five hold buffers at the top, 150 ps at the
slow corner, from hold repair in three stages before routing. The slice's
registers see the clock about 60 ps after the band's at the slow corner and
about 40 ps before it at the fast one, because the band's branch holds more
wire delay, which does not scale with the corner. The result ports' minimum
output delay counts from the band's mean arrival, so they need some hold
delay at the fast corner, and each stage's estimate asked for more.

The ECO stage now takes the hold buffers off every path that is within its
setup margin, and hold repair on the extracted wires puts back only what it
needs. With a setup margin of 20 ps, which covers the 10 ps by which the
slice's views read the result paths better than flat timing:

.. list-table::
   :header-rows: 1

   * - Top, extracted
     - ECO margin 0 ps
     - 20 ps, hold buffers taken back
   * - Setup, slow, on the slice views
     - -1.5 ps
     - +20.0 ps
   * - Setup, slow, flat
     - -8.6 ps
     - see the README
   * - Hold, fast
     - +6.3 ps
     - +7.4 ps
   * - Router violations
     - 0
     - 0

The skew between the band and the slices across corners is not solved. It
is balanced at the slow corner from the slice view's latest clock tree
path, and a balance at both corners would need the band's branch to scale
like the slices' trees.

Not run
-------

The sign-off runs of both levels are recorded in runs/signoff_runs.rst.
