Band clock skew and the spare groups
====================================

The band's 841 ``lookup_clk`` registers are clocked by a tree that the tree
builder grows from the band's tap of the trunk, with the response FIFO's
eight entry gates driving their 36 registers each as leaves. The band skew
is the spread of late clock arrival over those registers at one corner,
without derates, as ``make check-targets`` reads it on the final database.
It rose from 13.1 ps in release 1.3's first layout (7512e91, no spare group
in the band) to 19.9 ps in the release layout (6417381), whose 6 whole
spare groups, with two spare scan registers each, and 2 groups of gates
stand in the band. The runs below rebuild the top from its floorplan on
release 1.3's routed slice, whose final DEF has the release run's checksum.

Cause
-----

The spare registers put no load on the clock. Their clock pins are on their
group's tie net, which is no clock net, and the builder's band net has 841
sinks in every run. Taking the 12 spare registers out of the groups, with
the groups still in the band, gave 9.8 ps, and taking every group out of the
band gave 14.5 ps. Both are below the control, so the groups do not add skew
by being there either. In the placement that the builder reads, the band's
``lookup_clk`` registers stood within 1.3 um of their places in the control,
0.3 um on average, and the builder still clustered them into another tree
each time (28, 27 and 26 leaves). The band skew follows that clustering, and
a tighter skew bound for the builder (``cts(max_skew)`` 10 ps, against 25)
did not hold it either (runs d and e).

In the control the early end is a response FIFO gate. The band's tree fans
out from ``clkbuf_1_0__f_clock_band``, and the gates hang on three leaf
buffers right below it, which drive three, three and two gates, so that
their registers arrive from 487.7 ps. The ungated leaves hang two levels
lower, and one branch of them comes late. ``clkbuf_2_0_0_clock_band``
(173.4, 271.1 um) switches 3.5 to 5.5 ps after the other two ungated
branches, and its two buffers switch at 472.9 and 475.0 ps, against 465.6 to
469.7 ps for the others. The second of them, ``clkbuf_3_0__f_clock_band``
(164.3, 284.3 um), splits 47 registers into leaves of 9, 11 and 27. The last
of these, ``clkbuf_leaf_3_clock_band``, drives 27 registers of the update
engine and the command FIFO's head entry over 11 x 7 um and brings them to
506.2 to 507.6 ps. Whole spare groups 1 and 2 stand at (161, 272) and (165,
290) um, on either side of ``clkbuf_3_0__f_clock_band``. In the best run
(spare registers out) the builder hung the ungated leaves on three buffers
of six or seven leaves each, and every ungated leaf buffer switched within
4.4 ps of the others. The gates went one level deeper, all but two on a leaf
buffer of their own, and their registers came at 481.7 to 490.1 ps against
486.5 to 491.4 ps for the ungated ones.

.. list-table::
   :header-rows: 1

   * - Part of the band's tree, slow corner (ps)
     - Control (6417381)
     - Spare registers out
   * - Band's first buffer, output
     - 407.6 (10 loads)
     - 392.2 (9 loads)
   * - Buffers above the ungated leaves, output
     - 465.6 to 475.0 (7 buffers, 2 or 3 leaves each)
     - 452.8 to 453.6 (3 buffers, 6 or 7 leaves each)
   * - Ungated leaf buffers, output
     - 494.1 to 505.4 (20 leaves, 9 to 38 registers)
     - 485.1 to 489.5 (19 leaves, 18 to 38 registers)
   * - Gates' leaf buffers, output
     - 449.0 to 450.4 (3 buffers, up to 3 gates)
     - 444.0 to 448.3 (7 buffers, 1 or 2 gates)
   * - Gates, output
     - 486.6 to 488.8
     - 478.8 to 483.5
   * - Earliest register
     - 487.7, ``u_response_fifo.g_entry[4].entry_value[5]``, gate 4
     - 481.7, ``u_response_fifo.g_entry[6].entry_value[35]``, gate 6
   * - Latest register
     - 507.6, ``u_update_engine.word[5]``, ``clkbuf_leaf_3_clock_band``
       (27 registers)
     - 491.5, ``u_update_engine.word[20]``, ``clkbuf_leaf_11_clock_band``
       (31 registers)

Runs
----

Each run is a clone of 51060c8, whose layout inputs are those of 6417381,
with the change below. The control's final DEF has the checksum of the
release run's (e8363043). Every run reran the top from its floorplan,
since each change is in the top's settings. Hold and placed cells come from
``checks/cell_classes.py``, spares left out, setup and hold from the finish
stage's report, and SLVT from the target check.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Band skew, slow / typical / fast (ps)
     - Earliest and latest register, slow
     - Hold cells
     - Placed cells
     - Setup slow, hold fast (ps)
     - SLVT
   * - a, control
     - None
     - 19.9 / 18.0 / 16.9
     - ``g_entry[4].entry_value[5]`` 487.7, ``u_update_engine.word[5]``
       507.6
     - 1,450
     - 15,712
     - +20.0, +5.8
     - 10.0%
   * - b
     - Spare registers out of the whole groups, which keep their gates
       and stay in the band
     - 9.8 / 9.2 / 9.2
     - ``g_entry[6].entry_value[35]`` 481.7, ``u_update_engine.word[20]``
       491.5
     - 1,259
     - 15,229
     - +19.7, +6.2
     - 20.7%
   * - c
     - No spare group in the band (the 6 whole and 2 gate groups dropped,
       the other 17 gate groups where they were)
     - 14.5 / 14.8 / 15.1
     - ``g_entry[4].entry_value[5]`` 486.4, ``u_update_engine.word[94]``
       500.9
     - 1,487
     - 16,012
     - +20.1, +6.0
     - 18.5%
   * - d
     - ``set cts(max_skew) 10``
     - 13.1 / 11.8 / 11.0
     - ``g_entry[0].entry_value[5]`` 483.5,
       ``u_command_fifo.head_entry[104]`` 496.6
     - 1,368
     - 15,746
     - +19.7, +9.7
     - 4.0%
   * - e
     - Runs b and d together
     - 17.6 / 17.0 / 17.2
     - ``g_entry[0].entry_value[5]`` 475.0,
       ``u_command_fifo.head_entry[9]`` 492.6
     - 1,464
     - 15,735
     - +20.1, +5.7
     - 14.8%

The changes, in flow/lpm_top/settings.tcl:

.. code-block:: text

   b  -set spares(cells) {SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 ... BUFx4_ASAP7_75t_L 1}
      +set spares(cells) {INVx2_ASAP7_75t_L 2 ... BUFx4_ASAP7_75t_L 1}
   c  +set spares(region_groups) 0
      (flow/spare_sites.py drops every site in the register region when it is 0)
   d  -set cts(max_skew) 25
      +set cts(max_skew) 10

The slices' clock pins stayed within 2.8 to 2.9 ps of each other in every
run. The target check's lines for the control and run b:

.. code-block:: text

   PASS clock:band_registers:slow: skew 19.9 ps over 841 registers, late insertion without derates 487.7 to 507.6 ps (mean 497.2), limit 30 ps
   targets: slow earliest band register u_response_fifo.g_entry[4].entry_value[5]$_DFF_P_/CLK at 487.7 ps behind u_response_fifo.g_entry[4].u_clock_gate.u_icg, latest u_update_engine.word[5]$_DFFE_PP_/CLK at 507.6 ps behind clkbuf_leaf_3_clock_band
   PASS clock:band_registers:slow: skew 9.8 ps over 841 registers, late insertion without derates 481.7 to 491.5 ps (mean 488.1), limit 30 ps
   targets: slow earliest band register u_response_fifo.g_entry[6].entry_value[35]$_DFF_P_/CLK at 481.7 ps behind u_response_fifo.g_entry[6].u_clock_gate.u_icg, latest u_update_engine.word[20]$_DFFE_PP_/CLK at 491.5 ps behind clkbuf_leaf_11_clock_band

The leaf balance added no buffer in any run, since no gate came a whole
delay buffer (22 ps) early. The SLVT share moved from 4.0% to 20.7% with
the layout, all under the 28% limit.

Fix for the next base
---------------------

The next base should keep the whole groups and their spare registers in the
band, as release 1.3 placed them, and take no change of the tree's settings
for the band skew. The groups are not the cause. Without the registers the
skew fell to 9.8 ps, and without any group in the band it was 14.5 ps, while
the band's registers had moved by 1.3 um at most when the tree was built. A
tighter builder bound (run d) gave 13.1 ps once and 17.6 ps on run b's
placement, and it added 115 clock cells, 100 of them in the host clock's
tree. Five builds of the same band registers gave 9.8 to 19.9 ps at the slow
corner, all under the 30 ps target, so the band skew of a new base should be
judged against that target and not against the last release's figure.

Not run
-------

The sign-off command, flat timing, scan shift, the floorplan check and the
spare clock reach did not run on these builds. Run c would fail the
floorplan check's spare reach and register reach by design. The builds
went to the final database and its parasitics only, without the GDS merge
and the pictures of ``make routed``. The slice was not rebuilt for any of
them. Each run is a single build, and the runs show that a single build
can move the band skew by 10 ps.
