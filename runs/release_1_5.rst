Release 1.5
===========

Release 1.5 is the block's 1.6 GHz speed grade: ``lookup_clk`` at 625 ps at
the slow corner (SS, 0.63 V, 100 C, 5% OCV, extracted), in release 1.3's
outline, with 25 stages and 3.875 lookups per cycle, built from RTL at all
layers as a new base of both levels. Release 1.4's function, the commit
count in a commit's response, is in the RTL, the model and the bench. The
plan derives the budgets (section Release 1.5), and the design review
records the review of that section (section Release 1.5 review).

Trial
-----

The trial was release 1.4's function at 625 ps with release 1.3's
floorplan, Vt plan and clock plan: the slice built through its clock tree,
and the top through its clock tree on release 1.3's routed slice views.
``make stage-paths`` tabled the worst setup slack of every endpoint group
at the slow corner with the placement estimate, at placement with ideal
clocks and after the tree with propagated clocks. Slice, after the tree
(excerpt):

.. code-block:: text

   group                                ends     <0  <20ps  worst_ps  worst endpoint and its startpoint
   1 input registers                     161      0     51       1.3  tag_s1[14]$_DFF_P_/D <- key_tag[14]
   2 index compare                        80      0     27      11.0  u_index.at_or_below_q[11]$_DFF_P_/D <- u_index.active_boundary[265]$_DFF_P_/QN
   3 priority select                      80      0      0      70.7  u_index.selected_q[8]$_DFF_P_/D <- u_index.at_or_below_q[78]$_DFF_P_/QN
   4 root select                         132      0      0     112.5  trie_key_s2[1]$_DFF_P_/D <- trie_key_s1[1]$_DFF_P_/QN
   level 4 access (SRAM pins)            296      0      0      60.3  u_level4.two_banks.u_bank0_high.u_macro/addr_in[1] <- u_level3.out_token$_SDFF_PP0_/QN
   level 2 read                          174      0      0      97.2  u_level2.read_key[4]$_DFF_P_/D <- u_level2.access_key[4]$_DFF_P_/QN
   level 1 next address                   66      0      1      14.9  u_level1.out_addr[7]$_DFF_P_/D <- u_level1.read_key[22]$_DFF_P_/QN
   result ports                           36      0      1      18.4  result_next_hop[10] <- u_result.result_next_hop[10]$_SDFF_PP0_/QN

Top on release 1.3's slice views, after the tree (excerpt):

.. code-block:: text

   group                                ends     <0  <20ps  worst_ps  worst endpoint and its startpoint
   partition inputs (band to slice)      576      0      0      86.3  u_slice3/rst_n <- lookup_rst_band_n$_DFF_P_/QN
   partition key inputs                  260     59    228     -28.2  u_slice3/key_data[41] <- key_data[185]
   partition other inputs                 16      4     14      -9.6  u_slice3/scan_in[15] <- scan_in[15]
   result ports                          144      0     16      16.7  result_tag[6] <- u_slice0/result_tag[6]
   update engine                         220      0      0      20.9  u_update_engine.complete$_DFF_P_/D <- u_command_fifo.read_ptr[0]$_DFFE_PP_/QN
   command FIFO                         4368      0    125       9.8  u_command_fifo.head_entry[55]$_DFFE_PP_/D <- u_command_fifo.g_entry[5].entry_value[55]$_DFF_P_/QN

The command FIFO's paths are the 250 ps bound of the clock crossing and do
not follow the period. At placement, with ideal clocks, the worst slice
stage was the index compare at +33.9 ps and the worst top group the
command FIFO at +29.8 ps. By trie level, the SRAM inputs read +141.3,
+107.6, +103.4, +60.3, +63.4 and +74.8 ps after the tree (levels 1 to 6,
before hold repair) and the reads +97.2 ps or more. The trial's slice went
on through routing: it missed setup by 7.4 ps at the global route on
``upd_data_q[54]``, behind four delay cells, and its ECO stopped when the
hold repair ran out of buffers.

From this table the plan split the key and update budgets again and kept
the RTL. The first build with the new budgets and clock rules then read
-45.0 ps at the tree stage on the index compare, whose key copy launched
80 ps after the compare's register through 12 gates:

.. code-block:: text

   Startpoint: index_key_s1[49]$_DFF_P_
   Endpoint: u_index.at_or_below_q[32]$_DFF_P_
     414.7 ^ index_key_s1[49]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
     ... 12 gates, OA332 and OA222 ...
     986.6 ^ u_index.at_or_below_q[32]$_DFF_P_/D
     960.4 ^ u_index.at_or_below_q[32]$_DFF_P_/CLK
     -45.0   slack (VIOLATED)

RTL change
----------

Each of the 80 compares of stage 2 is now a tree of six 4-bit compares
that combine in three levels (commit d930fed). A scratch synthesis and
placement of the slice alone took stage 2 from +33.9 to +94.3 ps at
placement, for 2,000 more cells (20,499 synthesized against 18,460). No
other RTL change was made; the stages' work and registers are release
1.4's.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - Trial
     - Release 1.4's function at 625 ps, release 1.3's rules
     - Slice ECO out of hold buffers; top key inputs -28.2 ps on old views
   * - First build
     - New budgets, shadow gate lag, top leaf clusters
     - Index compare -45.0 ps at the tree stage
   * - Second build
     - The compare tree and the keys' minimum of 10 ps
     - Slice +10.2 / +9.0 ps and top +11.4 / +9.9 ps (setup / hold, flow's
       timing); floorplan check failed: spare groups displaced by the scan
       enable buffers
   * - Third build
     - Scan enable buffers in their sinks' fence
     - Slice unchanged; top +12.2 / +6.1 ps; floorplan check passed
   * - Release run
     - Clean ``make signoff`` from a clone of e5c882c
     - Section Sign-off

The slice of the third build equals the second's, stage for stage, since
its enable buffers stand in no fence.

The first clean ``make signoff`` (from a clone of e5c882c) gave SIGNOFF
PASS at both levels, but flat timing failed by 5.5 ps from ``scan_in[4]``
through the top to a chain head of ``u_slice3`` in the func mode, and the
same analysis as sign-off's IR check with every macro at 3.31 mW read
1.51% at the top. The band's M5 straps and the chain heads' budget changed
(commits ed290a6 to 06687e8, the plan, sections Power and IR drop and
Budgets at 625 ps), and three more clean runs stopped early: the slice's
chain heads at 400 ps ran its ECO out of hold buffers, and straps 5.4 um
apart left the top's global route one and then two tracks of overflow
between two staging macros. The release run is the fifth.

Sign-off
--------

One ``make signoff`` from a clean clone of 06687e8, 11 of 11 steps, in
83 minutes:

.. code-block:: text

   SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, sign-off run
     - ``lpm_slice`` 1.3 (690 ps)
     - ``lpm_slice`` 1.5 (625 ps)
     - ``lpm_top`` 1.3 (690 ps)
     - ``lpm_top`` 1.5 (625 ps)
   * - Setup slack, slow
     - +17.5 ps
     - +4.6 ps
     - +23.4 ps
     - +18.2 ps
   * - Hold slack, fast
     - +9.3 ps
     - +8.8 ps
     - +5.9 ps
     - +5.7 ps
   * - Placed cells
     - 26,179
     - 27,666
     - 15,974
     - 15,638
   * - Power
     - 85.6 mW
     - 87.9 mW
     - 361.6 mW
     - 371.2 mW
   * - Power outside the macros
     - 10.74 mW
     - 11.98 mW
     - 6.34 mW
     - 6.69 mW
   * - Static IR drop
     - 0.28%
     - 0.33%
     - 1.37%
     - 1.31%
   * - Mutants, control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30 and 20 of 20

Flat timing across both levels: +10.2 ps of setup (func, slow)
and +5.7 ps of hold (fast), against +10.2 and +5.8 ps in release
1.3. Band skew 11.3, 11.8 and 12.2 ps (slow,
typical, fast), slice pins 2.8 ps.

Release runs and hand-off
-------------------------

``signoff run --release`` on the clean run's build at 016ac24, which adds
the run's record:

.. code-block:: text

   SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A picture target run after the sign-off at four threads in place of eight
rebuilt the slice and the top's placement stages in that build. The
rebuilt slice's final DEF has the release run's checksum (b3f40f34), and
the top's placed DEF is the same at four and at eight threads (aeb5c75e),
so the release runs read the signed-off layouts, but the slice's GDS was
older than its database and ``make handoff`` refused it. The hand-off was
therefore written from a copy of the build in which the slice was rebuilt
at eight threads (the same final DEF) and its GDS and views written again:
``make handoff`` passed the view check 7 of 7, with the slice's views byte
for byte those that the top's sign-off read. The memory macro table of the
integration notes comes from that hand-off. At 625 ps its read paths keep
193.0 to 321.9 ps by trie level and 120.4 ps at the staging buffer, and the
macro inputs 12.1 ps (level 1) to 106.1 ps (staging), all estimates.

Worst paths of the final layouts
--------------------------------

``make stage-paths`` on the final databases with the extracted wires of the
slow corner. Slice (excerpt):

.. code-block:: text

   group                                ends     <0  <20ps  worst_ps  worst endpoint and its startpoint
   1 input registers                     161      0     67       6.6  trie_key_s1[11]$_DFF_P_/D <- key_data[11]
   2 index compare                        80      0      9      10.2  u_index.at_or_below_q[25]$_DFF_P_/D <- index_key_s1
   3 priority select                      80      0      1      17.0  u_index.selected_q[8]$_DFF_P_/D <- u_index.at_or_be
   4 root select                         132      0      1      15.5  u_index.root[0]$_DFF_P_/D <- u_index.selected_q[22]
   index commit copy                    2640      0      0      37.8  u_index.active_valid[3]$_DFF_P_/D <- rst_q$_DFF_P_/
   index writes                         2720      0      0      20.7  u_index.shadow[40].root_q[7]$_DFF_P_/D <- upd_data_
   level 1 access (SRAM pins)            148      0      3      12.1  u_level1.one_bank.u_sram_high.u_macro/addr_in[7] <-
   level 2 access (SRAM pins)            148      0      0      80.8  u_level2.one_bank.u_sram_low.u_macro/addr_in[3] <- 
   level 3 access (SRAM pins)            296      0      0      43.5  u_level3.two_banks.u_bank0_high.u_macro/addr_in[4] 
   level 4 access (SRAM pins)            296      0      0      20.5  u_level4.two_banks.u_bank0_high.u_macro/addr_in[6] 
   level 5 access (SRAM pins)            296      0      0      24.9  u_level5.two_banks.u_bank1_high.u_macro/addr_in[0] 
   level 6 access (SRAM pins)            296      0      0      37.8  u_level6.two_banks.u_bank1_low.u_macro/addr_in[2] <
   level 1 read                          158      0      0     126.1  u_level1.read_valid$_SDFF_PP0_/D <- rst_q$_DFF_P_/Q
   level 2 read                          174      0      0     164.6  u_level2.branch_level.read_token$_SDFF_PP0_/D <- rs
   level 3 read                          170      0      0      57.1  u_level3.node_low[53]$_DFF_P_/D <- u_level3.two_ban
   level 4 read                          166      0      0      88.4  u_level4.read_live$_SDFF_PP0_/D <- rst_q$_DFF_P_/QN
   level 5 read                          162      0      0      49.6  u_level5.read_live$_SDFF_PP0_/D <- rst_q$_DFF_P_/QN
   level 6 read                          151      0      0      64.3  u_level6.read_live$_SDFF_PP0_/D <- rst_q$_DFF_P_/QN
   level 1 next address                   66      0      8      13.2  u_level1.out_next_hop[17]$_SDFF_PP0_/D <- u_level1.
   level 2 next address                   63      0      4      15.1  u_level2.out_addr[7]$_DFF_P_/D <- u_level2.node_low
   level 3 next address                   60      0     19      15.0  u_level3.out_next_hop[1]$_DFF_P_/D <- u_level3.read
   level 4 next address                   56      0      1      19.2  u_level4.out_addr[7]$_DFF_P_/D <- u_level4.node_low
   level 5 next address                   52      0      9      10.5  u_level5.out_next_hop[7]$_DFF_P_/D <- u_level5.read
   level 6 next address                   37      0      3      18.6  u_level6.out_next_hop[9]$_DFF_P_/D <- u_level6.node
   23-25 result                          108      0      0      31.6  u_result.result_tag[7]$_SDFF_PP0_/D <- rst_q$_DFF_P
   result ports                           36      0      0      36.1  result_next_hop[2] <- u_result.result_next_hop[2]$_
   key_ready port                          2      0      1      13.6  key_ready$_SDFF_PP0_/D <- rst_n
   update inputs and word bus           1389      0     59       5.7  upd_data_q[8]$_DFF_P_/D <- upd_data[8]

Top (excerpt):

.. code-block:: text

   group                                ends     <0  <20ps  worst_ps  worst endpoint and its startpoint
   partition inputs (band to slice)      576      0      0     114.0  u_slice3/rst_n <- lookup_rst_band_n$_DFF_P_/QN
   partition key inputs                  260      0      0      32.0  u_slice3/key_data[24] <- key_data[168]
   partition other inputs                 16      0      0      50.3  u_slice3/scan_in[10] <- scan_in[10]
   result ports                          144      0     15      16.9  result_tag[60] <- u_slice3/result_tag[12]
   key_ready ports                         4      0      1      19.8  key_ready[3] <- u_slice3/key_ready
   host ports                             38      0      0     112.9  host_rx_tready <- u_host_flush.tail_count[1]$_DFFE_
   staging SRAM pins                     296      0      0     106.1  u_staging.u_bank0_high.u_macro/addr_in[5] <- u_upda
   staging buffer                          5      0      0      64.7  u_staging.u_bank0_high.u_clock_gate.u_icg/ENA <- u_
   update engine                         220      0      0      21.9  u_update_engine.word[87]$_DFFE_PP_/D <- u_update_en
   band registers                        144      0      0     110.9  upd_data[75]$_DFFE_PP_/D <- u_update_engine.state[2
   command FIFO                         4368      0      1      19.6  u_command_fifo.head_entry[58]$_DFFE_PP_/D <- u_comm
   response FIFO                         374      0      0      39.3  u_response_fifo.out_entry[3]$_DFFE_PP_/D <- u_respo
   host decoder                          167      0      0     184.8  u_decoder.ready_q$_DFF_P_/D <- u_decoder.closing$_S
   flush control and synchronizers        14      0      0     137.2  u_lookup_flush.u_peer_reset_sync.stage1$_DFF_P_/D <

Cells, Vt and hold cells
------------------------

.. list-table::
   :header-rows: 1

   * - Cell count (checks/cell_classes.py, final DEF)
     - ``lpm_slice``
     - ``lpm_top``
   * - Placed cells
     - 27,666
     - 15,638
   * - Hold cells (share)
     - 5,007 (18.1%)
     - 1,028 (6.6%)
   * - SLVT, LVT, RVT
     - 663, 4,425, 22,578 (SLVT 2.4%)
     - 2,385, 11,089, 2,164 (SLVT 15.3%)

The slice's hold cells by the ends that they feed, traced from each hold
cell to the register or macro pins behind it in the final DEF with a
scratch script that is not in the repository (weighted by the pins that a
cell feeds): the commit copy's active registers 795 (release 1.3: 1,970),
the shadow registers' own inputs 708 (635), the update input registers
506 (444), the word copies 286, the macro pins about 1,300 and the rest
elsewhere. The lag of the shadow gates (aimed at 8 to 12 ps after the
active registers at the slow corner) kept 5 of 80 gates in the window; the
others launched from 2.7 ps before to 47.7 ps after, 24.9 ps on average,
and the slice's register skew at the tree stage rose from 42.3 to 68.7 ps
at the slow corner. The copy's cells fell by about 1,175, and the shadow
registers' inputs and the update inputs took about 135 more.

Power and IR drop
-----------------

Sign-off counts each 256x64 macro at the specification's 3 mW, read every
cycle, and does not scale it with the clock. The same IR check with every
macro at 3.31 mW (3 mW x 690/625), run with a scratch copy of the
configuration whose limits differ in that figure alone:

.. list-table::
   :header-rows: 1

   * - Build
     - Top's drop, 3 mW a macro
     - Top's drop, 3.31 mW a macro
   * - Release 1.3 (690 ps)
     - 1.37%
     - not run
   * - Second build, band straps 10.8 um
     - not run
     - 1.51% (VSS, ``u_staging.u_bank0_low``)
   * - Straps at 2.976 um over the staging macros
     - not run
     - 1.51% (VDD, rows between the macros)
   * - Band straps 5.4 um (global route failed in the clean run)
     - not run
     - 0.68%
   * - Release run, band straps 7.2 um
     - 1.31%
     - 1.31%

In the release run the worst point has moved from the staging macros to
the supply pins of ``u_slice0`` (VSS, 9.19 mV) and ``u_slice3`` (VDD,
7.26 mV), where the drop does not follow the macros' figure, so both
analyses read 1.31%. The slice's drop is 0.33% in its sign-off run, and
0.33% again with the macros at 3.31 mW on a scratch build of the same
sources at six threads. The macros'
own power from their Liberty (typical only) is 2.69 pJ of clock energy a
cycle and 0.13 mW of leakage: 4.03 mW at 1.45 GHz and 4.43 mW at 1.6 GHz,
clocked every cycle.

Metal-only ECO of the test change
---------------------------------

CI's run of the test change in tests/metal_eco on the release's base (a
clean clone of 06687e8, 17 of 17 steps in 21 minutes) mapped 22 patch
cells onto spares, 3 of them on a stand-in, the farthest 48.1 um from its
place, with one logic 1, and routed with no violation. The stage's timing
after the patch read +18.6 ps of setup and +5.6 ps of hold for the whole
top at 625 ps, the routed top's own worst setup slack, so the change's
cone keeps at least +18.6 ps. The test change missed 690 ps by 28.5 ps on
release 1.3's mapping (runs/metal_eco.rst).

Not run
-------

The trial's databases and the builds before the release run were not
signed off, except the first clean run. The IR check with the raised macro
power ran on the builds named above alone. The hold cells by their ends
were counted on the slice alone.

Band skew by build
------------------

The band's skew at the slow corner by the tree stage's own estimate, and
by the targets check on the final database where one ran:

.. list-table::
   :header-rows: 1

   * - Build
     - Leaf clusters
     - Tree stage (ps)
     - Final, slow / typical / fast (ps)
   * - Trial, on release 1.3's slice views
     - the builder's defaults
     - 20.3
     - not routed
   * - Trial, on release 1.3's slice views
     - 36 registers within 60 um
     - 19.1
     - not routed
   * - Second build
     - 36 within 60 um
     - 8.1
     - 8.6 / 11.3 / 12.5
   * - Third build
     - 36 within 60 um
     - 10.8
     - not checked
   * - First clean run
     - 36 within 60 um
     - 10.8
     - 10.8 / 12.6 / 13.5
   * - Band straps 5.4 um, scratch
     - 36 within 60 um
     - 11.1
     - not checked
   * - Release run
     - 36 within 60 um
     - 10.4
     - 11.3 / 11.8 / 12.2

The settings did not change the trial's skew (19.1 against 20.3 ps), so
they are not shown to be what holds the new base's builds between 8.1 and
11.1 ps; the trial's band had release 1.3's clock arrivals at the slices
to meet.
