Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan. Each row below is a case
that broke the first plan, with the fix that the plan and the interface now
carry and the test or run that covers it. A second set of cases, found by
reading the plan and the requirements, follows in the same form.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A key compared against the active boundaries in the cycle before a
       commit read its root from the other set two stages later. An index
       write right after the commit changed entries that keys in flight
       still read.
     - high
     - A commit copies the shadow set into the active set field by field as
       the first key behind it reaches each stage. The engine starts no
       index write until the copy is complete.
     - Bench run ``test=commit``: keys in every cycle around a commit, and a
       commit followed at once by an index write to the matched entry.
       Passes. The slice port checker in the project's own runs fails an
       index write in the cycle after a commit (seen to fail on
       tests/bench_faults/slice_commit_then_write.patch).
   * - R2
     - A /24 with three /32 host routes below it needed five leaf runs in a
       level 6 node that held four, and key 10.1.2.4 selected a leaf that
       did not exist.
     - high
     - Level 6 has its own format with five leaves. Run bit 0 is taken as
       set, an index past the last leaf is a miss, and the route compiler
       rejects a table that needs more than five runs in a level 6 node.
     - Bench run ``test=routes`` and the model's tests: nodes with one to
       five runs and an index past the last leaf at every level. Both
       pass.
   * - R3
     - A host reset alone cleared the command FIFO's write pointer while the
       lookup side still read it, so a stale node write was broadcast into
       live tables. A lookup reset did the same to the response FIFO.
     - high
     - Either reset flushes both FIFOs with a handshake: neither side acts
       on the other's pointer until both have cleared and the cleared values
       have crossed. The minimum reset length of 16 ns covers it.
     - Bench runs ``test=lookup_reset``, ``test=host_reset`` and
       ``test=resets``: each reset alone with nonzero pointers, in each
       cycle of a transfer, at the minimum length. All pass, also from a
       random two-state start in the four-state simulator.
   * - R4
     - After a swap-only commit, the shadow held the image from two commits
       back, so an incremental update left every other entry invalid, and a
       repeated commit swapped the old set back.
     - medium
     - The commit copies and the shadow keeps the latest image.
     - Bench run ``test=commit``: two incremental commits in a row, and a
       repeated commit. Passes.
   * - R5
     - The decoder answered a bad packet itself while a 64-word move's
       response was still pending, so the host took the error for the move's
       answer.
     - medium
     - A bad packet crosses as a no-op that returns only its status, and
       every response carries the request's sequence number.
     - Bench run ``test=packets``: a bad packet right behind a long move.
       Passes.
   * - R6
     - A stage packet announcing 16 words ended on its 10th data beat after
       its first beats had already overwritten staged words.
     - medium
     - Beats become visible to the engine only after a good ``tlast``. The
       longest packet is 17 beats and the command FIFO holds 32.
     - Bench run ``test=packets``: short, long and missing ``tlast`` on
       every command. Passes.
   * - R7
     - A key below every valid boundary, or any key with no valid entry, gave
       root 0 and a hit from level 1 node 0.
     - medium
     - A no-match bit travels with the key and forces a miss. Valid bits
       reset to zero.
     - Bench run ``test=commit``: keys 0x000000 and 0xFFFFFF, no valid
       entry, and the first lookup after reset. Passes.
   * - R8
     - The last update register for three slices stood in a plain channel,
       where no register may stand, and so did the reset distribution.
     - medium
     - Every top register stands in the north band. The slices' own input
       registers are the common last stage, and the one-cycle hop from the
       band sets the slices' ``upd_*`` budget.
     - Timing of the band-to-slice paths at every slice, in the target
       check of the closure run (commit aeec3d2) on the final databases
       with extracted wires: the worst is +168.6 ps, ``u_slice3/rst_n``, at
       the slow corner. Passes at every corner.
   * - R9
     - The clock entered at the south middle but the trunk was drawn from the
       band down, so it reached ``u_slice3`` after about 480 um.
     - medium
     - The trunk runs north from the south port along the centre line and
       taps each slice from the channel north of it.
     - Clock latency and skew at each slice pin and in the band, in the
       target check of the closure run (commit aeec3d2) on the routed top:
       slice pins 163.1 to 166.0 ps and band registers 511.1 to 516.4 ps at
       the slow corner without derates, balanced to the slices' internal
       insertion. Both spreads pass the 30 ps limit at every corner.
   * - R10
     - Hold repair on the 1,480 timed macro inputs of a slice, at about five
       buffers each, pushed the 70,000-cell plan over the 80,000-cell limit.
     - medium
     - The layout counts hold repair in the placed cells, and the macro
       clock arrival is set to spare it.
     - Cell count of ``lpm_slice`` against 80,000: 32,500 placed and routed,
       hold repair included, in the slice's sign-off run of the closure
       (commit aeec3d2).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A lookup reset cut a stage packet after 7 of its 16 data beats. The
       host, not in reset, sent the other 9, and a decoder that took them as
       a new packet published packet data as a command.
     - high
     - If a flush finds a request packet open, the decoder reads and drops
       its remaining beats through ``tlast`` and answers it with the aborted
       status. Nothing of it is executed.
     - Bench run ``test=lookup_reset``: reset after 7 of 16 data beats.
       Passes.
   * - S2
     - A node write was flushed by a lookup reset, and the index write and
       commit that the host sent after it made an incomplete table live.
     - high
     - A lookup reset halts the engine. Every command is answered with the
       halted status and not executed until a restart, after which the host
       reloads the tables.
     - Bench run ``test=lookup_reset``: node write, index write and commit
       across a lookup reset. Passes.
   * - S3
     - A lookup reset flushed the response FIFO while a response was offered
       with ``host_tx_tready`` low, so ``host_tx_tvalid`` fell without a
       transfer.
     - medium
     - A host-domain output register holds the offered beat. A lookup-reset
       flush clears only the entries behind it.
     - Bench run ``test=lookup_reset``: response offered with
       ``host_tx_tready`` low through the reset. Passes.

Third review
------------

The floorplan, the key budget and the table writes were changed after the
slice would not route on its first outline, and were reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - A key bit crosses the 104 um west margin: a port buffer and two
       repeated segments take about 72 ps, 76 ps with derates, but the key
       budget gave the top 60 ps. key_ready crosses it the same way.
     - medium
     - The slice's key input and key_ready output delays are 375 ps, which
       gives the top 100 ps. The slice keeps 295 ps after uncertainty for a
       wire to a register at its edge.
     - Routed top on the routed slice: about 90 ps from the west pin to the
       slice pin at the slow corner. Flat timing across both levels in the
       closure run passes, with +44.7 ps of setup on the worst key path into
       ``u_slice0`` at the slow corner.
   * - T2
     - The plan's index section set the entry count to 64 while the
       floorplan was sized at 80, so a bench written from the index section
       would leave entries 64 to 79 untested.
     - medium
     - The index section states 80.
     - Bench run ``test=routes`` writes and commits all 80 entries in five
       random index sets, with keys at every boundary. Passes.
   * - T3
     - A lookup reset in fill cycle 2 drops beats 2 and 3. A copy that
       counted its fill position would take the next write's first beat as
       its third quarter, and the token would write a scrambled word.
     - low
     - None needed: each beat carries its number on the bus, the bus's
       valid bits and the token reset with the pipeline, and a partly
       filled copy is never written. The plan now says so.
     - Bench run ``test=fill_reset``: a lookup reset cuts the fill after 0
       to 3 beats at each level, a stale lookup check follows, then the same
       node is written again and read at every slice. Passes, and fails on a
       copy that places beats by its own count.
   * - T4
     - The band was given as 56.1 um, while the nominal stack leaves
       56.25 um, and the strips' origins at 5 um and 64 um steps fall on
       neither the rows nor the M4 and M5 tracks.
     - low
     - None needed: the floorplan snaps each strip's origin to 0.432 um in
       x and 0.048 um in y, which widens the channels to 10.03 um, and the
       band as placed is 56.114 um.
     - Floorplan check of the top: channels 10.00 and 10.03 um, strips on
       the partition grid.

Clock distribution review
-------------------------

The clock distribution of release 1.1 (the plan's section Clock
distribution, and the scan reorder in Scan and clock gating) was read by
one reviewer who had no part in it and who read only the requirements and
the changed plan. Each row is a case that the reviewer worked through,
with what the design does about it and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - An index write to entry i one cycle after a commit reaches the
       shadow set between the boundary copy and the root copy, so the
       active entry holds the committed boundary with the new root.
     - high
     - None needed: the interface's ordering rules already make an index
       write after a commit wait until the commit's copy is complete, and
       the update engine waits 40 edges after a commit leaves it
       (``COMMIT_WAIT``). The plan's index section refers to that rule.
     - Bench run ``test=commit``: keys in every cycle around a commit, and
       a commit followed at once by an index write to the matched entry.
       The slice port checker fails an index write in the cycle after a
       commit (tests/bench_faults/slice_commit_then_write.patch).
   * - C2
     - Nothing bounds the skew between the band's registers and a slice's
       port registers, and the key inputs' minimum delay of 0 covers at
       most 17 ps of it at the fast corner. The gates hung by arrival move
       the slice's mean.
     - high
     - None in the layout. Sign-off's ``clocks`` check holds every slice
       port register within 34.5 ps of the slice's mean (27.4 ps at the
       slow corner, a shadow register), and flat timing across the levels
       times every key, update and result path with both levels' extracted
       wires.
     - The project's flat timing in ``make signoff``. On the build of
       52ed1b2, hold into each slice was +57 to +68 ps at the slow corner,
       and every corner and mode passed.
   * - C3
     - The SRAM gates aimed 30 ps before the slice's mean still clocked
       the macros after the word copies' registers that launch into them,
       which the tree clocks early, so macro inputs missed the SRAM's
       50 ps hold at the fast corner.
     - medium
     - Each SRAM gate now aims 30 ps before the mean arrival of the
       registers on its macro's hold paths (460485f). The top's staging
       SRAMs are hung the same way.
     - Hold picture before repair: 599 slice macro inputs under 0 ps at the
       fast corner before the change. Routed: slice macro inputs at +24 ps
       or more, top at +17.7 ps or more (runs/hold_recovery.rst).
   * - C4
     - The reorder could put a late flop at a chain's end, on a hop across
       a partition boundary with no lockup latch, or end a chain on a
       synchronizer's first stage.
     - medium
     - None needed: each chain keeps one clock, starts at the flop nearest
       its scan input, never ends on a synchronizer's first stage, and the
       top repairs the hops between partitions in both modes with the
       routed slice's views.
     - Scan shift through all 16 and 18 chains of the routed netlists, and
       sign-off's hold in the ``shift`` mode at every corner.
   * - C5
     - The hold margins rest on a correlation measured on release 1.0's
       databases, not on the new ones.
     - medium
     - The correlation was measured again on the slice of 7cb8b77: sign-off
       read +24.0, +13.4 and +6.9 ps at the slow, typical and fast corners
       where the flow read +25.9, +14.0 and +8.9 ps, within the 4 ps kept.
     - runs/hold_recovery.rst, section Flow against sign-off.
   * - C6
     - The 80 shadow gates hang at one arrival each and cannot meet both
       active trees, and their later clock costs hold on the index writes
       from the update registers.
     - low
     - None in the layout: the gates meet the active registers' mean
       within 7 ps, and sign-off times the index write paths.
     - Sign-off's ``slack`` and ``clocks`` checks in ``make signoff``.

Ping review
-----------

Release 1.2 changes the host path, so the changed plan and interface were
reviewed by one reviewer who had no part in the change and read only the
requirements, the plan and the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A commit behind a long node write completes after a host reset has
       ended. The interface counted it, but the plan stepped the count only
       when a commit sends its response, which the host reset drops.
     - high
     - The plan and the interface now say that the count steps in the
       engine's answer cycle of an executed commit, whether the response is
       sent or dropped. The RTL steps it so.
     - Bench run ``test=ping`` (its reset part): a host reset during a commit, then a
       ping whose count includes it.
   * - P2
     - Packets whose ``tlast`` is taken while a reset is still crossing
       between the clocks had no stated outcome, and a command taken just
       before a host reset may or may not run.
     - high
     - The interface now says where the flush starts at the host port (the
       first edge at which ``host_rx_tready`` is sampled low for it), that a
       packet closed before that edge is queued and dropped unless the
       engine took it, and that the order is free for a command closed in
       the last edges before a host reset, which a later ping's count
       settles.
     - Bench runs ``test=ping`` (its reset part) and ``test=resets`` (three seeds): the
       count after a host reset is checked against the range of commits
       that may have run, and the next ping settles it.
   * - P3
     - The interface gave the index 64 entries, the plan and RTL 80. An
       index write to entry 70 is answered OK.
     - high
     - The interface now says 80.
     - Bench run ``test=packets``: index writes to entries below and at
       ``RANGE_COUNT``.
   * - P4
     - A restart while not halted, then a ping: the count kept by the rule,
       but zero by the row for a ping after a restart.
     - medium
     - The row now covers only the restart that ends the halted state, and
       says that any other restart changes nothing.
     - Bench run ``test=ping``: a restart while not halted, then a ping.
   * - P5
     - The plan put five registers into each lookup chain and four into each
       host chain, 88 places for 80 registers.
     - medium
     - The plan now gives the rule (an equal share of each clock's new
       registers, rounded up) and its result: 72 lookup registers five to a
       chain into 15 of the 16 lookup chains, and four to each host chain.
     - The ECO's log and chain file; the scan shift simulation of the ECO's
       top passes all 18 chains.
   * - P6
     - The bound of cells added (600) left 2 cells of margin and did not
       say which pins get hold buffers.
     - medium
     - The bound is now 650: the patch's 219 cells, one repair buffer on
       each of their output nets, one hold buffer at each new register's D
       and SI pins, and 52 cells of margin. Fillers do not count.
     - Sign-off's ``goals`` check of the ECO's configuration.
   * - P7
     - The bound of nets rerouted (1,050) left out existing nets that the
       new cells join.
     - medium
     - The bound is now 1,150 and counts every net whose pins change,
       existing nets that the patch joins included.
     - Sign-off's ``goals`` check of the ECO's configuration.
   * - P8
     - A reset of 16 ns was said to be 23 ``lookup_clk`` cycles, while 23
       cycles of 690 ps are 15.87 ns.
     - medium
     - None: 16 ns holds 23 whole cycles of 690 ps, which is what the
       sentence counts.
     - Bench runs ``test=resets``: resets of the stated length.
   * - P9
     - A key can still be taken at edge E+4 of a lookup reset, when the
       slice's own reset register is already asserted, so its result is
       lost. The requirements bar a port from taking a transfer while the
       logic behind it is in reset.
     - medium
     - None in release 1.2, whose slice is frozen at release 1.1. Release
       1.3 loads ``key_ready`` from the slice's reset input as well, so it
       is low at E+4 and through the reset (the interface, section Lookup
       reset).
     - Bench run ``test=lookup_reset`` offers keys on all four slices at
       E+3 and E+4, every run checks ``key_ready`` low from E+4, and the
       slice port checker flags it high after ``rst_n`` is sampled low.
       The broken copy ``key_ready_at_reset_edge`` fails all three.
   * - P10
     - The ECO seemed to patch only the RTL, so the model and bench would
       answer opcode 0x0 with bad opcode.
     - medium
     - None needed: the model and bench changes are patches in ``eco/``
       too. The plan now says so.
     - ``make test-model-eco`` and the ECO configuration's ``bench`` check.
   * - P11
     - A ping "in the first cycle after a reset ends" cannot be taken, since
       ``host_rx_tready`` is low for six edges after the release.
     - low
     - The rows now speak of the first ping accepted after each reset.
     - Bench run ``test=ping`` (its reset part): a ping offered as the only beat after
       each reset, taken at the first edge with ``host_rx_tready`` high.
   * - P12
     - The commit count was missing from the interface's register table and
       from the reset lists.
     - low
     - Added to both.
     - Bench runs ``test=ping`` and ``test=resets``.
   * - P13
     - The plan gave the response FIFO 64-bit entries.
     - low
     - The plan now says 28 bits, and 36 from release 1.2.
     - None needed.

Release 1.3 review
------------------

Release 1.3 changes the lookup reset at the key port, adds spare cells and
balances the band's clock leaves, so the changed plan and interface were
reviewed by one reviewer who had no part in the changes and read only the
requirements, the plan and the interface. The reviewer found no key
accepted at an edge at which the slice's logic is reset, in any case
worked: a write slot at E+2, E+3 or E+4, the minimum reset length, a
one-edge glitch, and both resets together.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A reset released at E' and asserted again at E'+1: the table gave
       ``key_ready`` high at that reset's E+3 and the text had it loaded
       high at E'+4, while the slice keeps it low throughout.
     - medium
     - The interface states one rule: ``key_ready`` is high at edge u only
       if ``lookup_rst_n`` was sampled high at u-5 and u-4 and no write
       slot falls at u.
     - Every run checks the rule at every edge. Bench run
       ``test=lookup_reset`` drives a reset released for one edge and
       asserted again, with keys on every slice every cycle; a copy that
       ignores ``rst_n`` only in that case passed the earlier bench and
       fails this one.
   * - R2
     - ``key_ready`` is low at E'+4, after the slices have left reset,
       against "low in reset and in write slots only"; "every result due
       at E+5 or later" was too broad.
     - low
     - The port table says low from E+4 through E'+4, and the text names
       the keys lost (accepted E-20 through E+3).
     - Bench run ``test=lookup_reset``.
   * - R3
     - The order of the leaf balance and hold repair was not given; a delay
       buffer added after hold repair would take 23 ps from hold paths
       into its leaf.
     - medium
     - The plan says the balance runs ahead of the repair in both stages.
     - Sign-off's slack check of the top (runs/release_1_3.rst).
   * - R4
     - The balance moves the band later than the trunk's taps set it
       against the slices.
     - medium
     - The balance now moves only the response FIFO's gates, to the mean
       of the band's other registers, so the band's mean stays where the
       trunk balanced it. Delaying every leaf to the latest had moved the
       band 20 ps after the slices and the result ports 11 ps short of
       setup in flat timing.
     - Flat timing on the final databases.
   * - R5
     - The number of buffers per leaf was not given; rounding can move a
       leaf past the aim.
     - low
     - The plan gives the rule: whole buffers under the miss in the first
       round, then the nearest number, so a gate can end up to half a
       buffer past the aim.
     - The project's target check of band skew.
   * - R6
     - Spare cells serve no function, and spare registers stay off the
       chains, against the requirements' every cell serving the function
       and full scan.
     - medium
     - The plan records the spares as the written exception, with full
       scan held for every functional register.
     - The floorplan and scan check (``chains:spares``).
   * - R7
     - The top's reach: the plan said no reach under about 80 um stays under
       2%, and a model gave 23 groups (1.60%) at 80 um.
     - medium
     - The site finder gives 23 groups, 276 cells, at 80 um, over 2% of the
       13,602 cells placed when the groups go in; the plan says so. The
       model's 1.60% counted the final cells.
     - The floorplan check's ``spares:count``.
   * - R8
     - Most top groups stand south of the band, up to 260 um from a clock
       leaf, so their registers cannot be clocked within the Ping ECO's
       40 um.
     - medium
     - Whole groups (with their two registers) cover the band's globally
       placed flip-flops at a register reach of 30 um and join the band's
       region group; groups of the gates alone cover the remaining rows at
       85 um, since no top register may stand outside the band. 6 whole
       and 19 gate groups, 262 cells (plan, section Spare cells).
     - The floorplan and scan check's ``spares:register_reach`` (the worst
       band flip-flop 29.8 um from a whole group) with a bad top case in
       CI; ``make spare-clock-reach``, now a step of ``make signoff`` with a
       40 um limit and a bad-input target: the top's 12 spare registers
       stand 2.0 to 15.3 um from a clock leaf (runs/release_1_3.rst,
       section Spare registers in the band). Before: 4.1 to 597 um, 2 of
       42 within 40 um.
   * - R9
     - Capacity: 42 spare registers and 21 buffers at the top against the
       Ping change's 80 registers and 79 repair cells, and no stage maps a
       change onto spares.
     - medium
     - The plan states each level's capacity and that a change of the Ping
       command's size needs the all-layer ECO. ``make metal-eco`` is the
       metal-only ECO stage: synthesis onto the spare masters alone, the
       netlist patch, a mapping of each cell onto a free spare by least
       wire, the clock, scan enable and chain joins of each new register,
       and routing of the changed nets, with no cell added, moved or
       resized (plan, section Metal-only ECO).
     - A test change (tests/metal_eco: a 4-bit response sequence number in
       bits 43:40 of each response beat) on the routed top: 23 spares
       taken, no router violation, setup +9.4 ps and hold +5.8 ps by the
       flow's timing, the base-layer check, the scan shift and the
       equivalence with the patched RTL all pass (runs/metal_eco.rst); CI
       runs it. The capacity stays as stated: the top now holds 12 spare
       registers and 225 spare gates.
   * - R10
     - No rule for spares in the equivalence and timing checks; a used
       spare register keeps its group's name.
     - medium
     - The plan records that sign-off's checks passed with the unused
       spares. The metal-only ECO gives each spare register that it uses
       the name of the patch's register, since the equivalence proof of
       the test change stayed undecided while the four registers kept
       their spare names and passed once they took the patch's names.
     - Sign-off runs of both levels (runs/release_1_3.rst); the
       equivalence runs of the test change (runs/metal_eco.rst).
   * - R11
     - The tie net gives only logic 0, and ``SDFHx1`` has only QN.
     - low
     - The plan says a 1 comes from the group's NOR2 or an inverter, and
       that a register needing Q takes an inverter.
     - None needed.
   * - R12
     - The band's height was given as 56.1 um where the stack gives
       56.25 um.
     - low
     - The plan gives 56.11 um from y = 261.14 um, where the strips'
       0.048 um grid leaves the band's edge.
     - The floorplan stage's log.
   * - R13
     - The reset-length table summed to 11.8 ns against the text's 9 ns.
     - low
     - The plan says the slice distribution runs alongside the handshake.
     - None needed.

Release 1.4 review
------------------

Release 1.4 changes what the host sees in a commit's response and makes the
change in the metal layers alone, so the changed plan and interface were
reviewed by one reviewer who had no part in the change and read only the
requirements, the plan and the interface. The reviewer found these cases
to hold as written: a commit refused while halted answers zero, the 256th
commit and the ping after it answer zero, a ping right after a commit
reports the commit's count, a full response FIFO leaves the commit and a
ping behind it with the same count, and a commit after the restart that
ends the halted state answers one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A commit that fails the length check reaches the engine with opcode
       0x5. The plan gated the commit's count by opcode and ``executing``,
       which it did not define, so the count could show on a failed
       commit.
     - high
     - The plan defines ``executing``: low for a no-op of a failed check
       and for a command refused while halted. No RTL change: the RTL
       already gates by it.
     - The commit count part of bench run ``test=ping``, a bad-length commit with a count
       that would show; the broken copy ``count_on_failed_commit`` fails
       it.
   * - R2
     - A command that outlasts a host reset's flush: the plan named the
       flush as the only way a response is dropped, so the commit's
       response would reach a host that has just been reset.
     - high
     - The plan states the engine's drop mark, set while the flush is
       raised during a command and cleared at the next command's start,
       which drops that command's response at its end. No RTL change.
     - The commit count part of bench run ``test=ping``: the offered response of a commit
       withdrawn by a host reset, and a commit queued behind a held
       response when the host reset comes, which the next commit settles.
   * - R3
     - Commits answered at the edges around a lookup reset: neither
       document said that the count's clear and the push block share one
       register.
     - medium
     - The plan states that the engine's reset, the count's clear and the
       flush that blocks the push all come from the band's synchronized
       lookup reset.
     - The commit count part of bench run ``test=ping``: commits taken at and around the
       edge where a lookup reset comes (dropped, answered OK with the
       count, or halted with none).
   * - R4
     - A queued command that the engine takes in the edges before the
       lookup side sees a host reset runs and counts without a response,
       which "queued commands are dropped" did not allow.
     - medium
     - The interface gives the window, up to 6 ``lookup_clk`` edges after
       ``host_rst_n`` is sampled low, in which such a command runs to its
       end without a response.
     - The commit count part of bench run ``test=ping`` (a commit queued behind a held
       response at a host reset).
   * - R5
     - The layer choice rested on runs made under an earlier holding rule
       whose violations decided them.
     - medium
     - M2 to M4 and M2 to M5 were run again under the stage's rule: no
       router violation, setup -51.5 and -71.3 ps. The stage now also
       stops when a touched net's old wire reaches above the change's top
       layer, which rules out M2 to M4 (``_09253_`` reaches M5).
     - Runs in the run record Release 1.4 and the run record Metal-only
       ECO: the test change.
   * - R6
     - The 20.3 ps of setup slack belongs to one mapping, and the stage
       does not fail on a timing miss.
     - medium
     - ``make route-gate-metal-eco`` fails on a router violation or a
       negative slack that signoff/pending does not list; it is a step of
       ``make signoff`` and of CI. The plan says that a later change that
       moves these nets must be timed again.
     - The route gate in CI and ``make signoff``; sign-off's slack check
       of ``lpm_top_metal_eco``.
   * - R7
     - "The band's seven AO32 spares": the band holds six.
     - medium
     - The plan says seven AO32 spares, six of the band's whole groups and
       one below the band, and that the 150 um bound stops a mapping
       across the die without making timing.
     - None needed.
   * - R8
     - The plan read as if every stand-in's extra pin were held high,
       which would make a NOR2 for an inverter a constant.
     - medium
     - The plan tables each stand-in's pins held high and those left on
       the tie-low net, and the order in which a logic 1 is found, with
       the stage stopping when none is left.
     - The test change's logic 1 (run record Metal-only ECO: the test
       change). The ECO's own sign-off run found a stand-in fault of
       another kind (an AO22 for an AO32 with A2 left low), since fixed.
   * - R9
     - Reuse by random patterns can match a rarely true net with another.
     - medium
     - Constant, spare and tie nets are never reused, and the equivalence
       proof confirms every reuse. A failed proof sends the patch back to
       derivation without the routed netlist.
     - ``make equiv-metal-eco`` and sign-off's equiv and rtl checks of
       ``lpm_top_metal_eco``.
   * - R10
     - A touched net loses its whole wire, so an old wire on a frozen
       layer would be removed.
     - medium
     - The stage stops and names such a net before it removes any wire.
     - The stage on M2 to M4 stops at ``_09253_``; sign-off's frozen check
       of the M2 to M6 run: M7 to M9 and V6 to V9 unchanged.
   * - R11
     - The slice's "140 spare gates" counted tie cells and the top's 225
       did not.
     - low
     - Both counts now give registers, gates and tie cells apart.
     - None needed.
   * - R12
     - Text left behind: the register table, the full FIFO row, the
       Ping section's completion rule and "no patch in eco/".
     - low
     - Each passage is updated.
     - None needed.
   * - R13
     - Both documents cite other files by their names.
     - low
     - The new text cites run records by title. The older citations of
       runs/ and doc/ files stay.
     - None needed.

Release 1.5 review
------------------

Release 1.5 moves the lookup clock from 690 ps to 625 ps and so changes the
plan's budgets. The changed plan (section Release 1.5 and the sections
Clocks and modes, Pipeline and Budgets) and the interface were reviewed
before the RTL, constraints and flow changed, by one reviewer who had no
part in the change and read only the requirements, the plan and the
interface. The reviewer found these to hold as written: the port budgets
add to 625 ps with the uncertainty counted once, the ``host_rx_tready``
bound keeps n = 2, the write spacing, latency, throughput and the lookup
reset's edge rule are counted in cycles and do not change, and release
1.4's spare mapping would miss 625 ps by about 45 ps, as the plan says.
"First build" below is the first full build of the new base, and the
release run is the clean ``make signoff`` of the release record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The SRAM access stage misses by the plan's own numbers: the worst
       macro input had +27.4 ps at 690 ps behind its hold cells, less
       65 ps is -37.6 ps, and the trial's +60.3 ps came before hold
       repair.
     - high
     - The plan judges the access stage on the new base's routed paths
       after hold repair, names the paths that bind (the word copies'
       write address and the write token's select) and keeps the RTL,
       since the routed figures meet 625 ps.
     - First build: macro inputs +12.1 to +80.8 ps at the slow corner,
       extracted. Release run: the memory macro table and sign-off's slack
       check.
   * - G2
     - The requirement counts a macro at 3 mW read every cycle at
       1.45 GHz; at 1.6 GHz that is 3.31 mW, and the top's 1.37% of drop
       could reach 1.49 to 1.51%.
     - high
     - The plan gives the macros' power at both clocks and takes the drop
       at 3.31 mW a macro as the figure that decides the grid. Sign-off
       keeps the locked 3 mW.
     - The release record's IR section: sign-off's drop at 3 mW and a run
       of the same analysis with every macro at 3.31 mW, both levels.
   * - G3
     - The SRAM window leaves out the 8 ps hold uncertainty, uses the slow
       corner's 30 ps lead at the fast corner, and the read stage ignores
       the early macro clock.
     - medium
     - The plan writes the window with the slow and fast leads apart and
       the hold uncertainty, gives the measured leads of the 20 macros at
       both corners, and the read stage 395 ps after clock to data.
     - First build: leads of 23 ps before to 12 ps after the registers'
       mean (slow) and 20 ps before to 5 ps after (fast).
   * - G4
     - The trial's key figures (-27.3 ps, 66 ps, about 90 ps) fit no one
       delay of the top's key path.
     - medium
     - The plan takes the top's key delay from one routed database and
       says where the trial's figure came from (release 1.3's view and the
       tree stage's estimate of the wire).
     - First build: 53 ps for the top's key path at the slow corner, the
       slice's view 229 ps, +7.0 ps on a key in flat timing.
   * - G5
     - The minimum key input delay of 10 ps rests on an unbounded
       band-to-slice offset and an undefined reference.
     - medium
     - The plan states both minimums (0 at the top's ports, 10 ps at the
       slice's) and their reference, the level's mean clock arrival, and
       makes flat timing the check of the budget.
     - First build: the top's key path 47.5 ps at the fast corner, key
       hold +38.2 ps at the slices' pins; flat timing's hold at every
       corner in the release run.
   * - G6
     - The update bus counts the band-to-slice offset with two signs and
       gives the slice no minimum input delay.
     - medium
     - The plan gives the top's part as measured setup and hold slack to
       the farthest and nearest slice, with the slice's minimum of 0.
     - First build: +71.1 ps of setup to ``u_slice3`` (slow) and +106.1 ps
       of hold to ``u_slice0`` (fast); the targets check's update rows in
       the release run.
   * - G7
     - The compare fix was shown with ideal clocks only, and a key copy
       feeds 20 comparators, not 16.
     - medium
     - The plan gives the routed figure with the tree's skew. The RTL has
       five copies of 16 comparators (``COPY_FANOUT`` 16), which the
       pipeline table now says; its "four copies" was wrong.
     - First build: index compare +10.2 ps routed at the slow corner.
   * - G8
     - The shadow gates' lag moves hold onto the paths into the shadow
       registers, and the plan does not say what happens below 8 ps.
     - medium
     - The plan names those paths, says that a gate outside the window
       keeps the nearest place and that the hold repair and sign-off time
       every such path.
     - The release record counts the hold cells by the ends that they
       feed; sign-off's hold slack at the fast corner.
   * - G9
     - The interface's 16 ns reset is "23 ``lookup_clk`` cycles", 14.4 ns
       at 625 ps (and 15.9 ns at 690 ps).
     - medium
     - 26 cycles at 625 ps, and 24 at 690 ps.
     - None needed.
   * - G10
     - "Up to 6 ``lookup_clk`` edges" for the lookup side to learn of a
       host reset is the 690 ps count.
     - medium
     - The interface gives it as two host periods and three lookup
       periods, up to 7 edges at 625 ps.
     - The host reset cases of bench runs ``test=resets`` and
       ``test=ping`` at 625 ps.
   * - G11
     - "A faster clock changes no clock arrival" does not hold for a new
       base with a new clustering rule.
     - medium
     - The plan drops the inherited margin and holds the band's skew to
       30 ps on each build, measured.
     - First build: 8.6, 11.3 and 12.5 ps (slow, typical, fast); the
       release run's targets check.
   * - G12
     - The reset table gives 2.8 ns for four ``lookup_clk`` cycles, and
       "3 ns" for three cycles of either clock.
     - low
     - 2.5 ns, each step in cycles of its own clock, and the handshake's
       chain as 7.5 or 7.1 ns.
     - None needed.
   * - G13
     - The pipeline section still calls stage 3 the tightest logic stage.
     - low
     - The next-address stage is named.
     - None needed.

Findings from reading release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Id
     - Finding
     - Fix, record or test
   * - 1
     - The settings of release 1.4's change say that it routes on M2 to M5
       and set M2 to M6.
     - M2 to M6 is the value that routed and met timing (the run record
       Release 1.4). The settings left main with release 1.4's patches and
       stay as they were at release 1.4's commits, where the comment is
       wrong; the run record Release 1.4 says so.
   * - 2
     - The interface gave no bound on how close to a lookup reset a commit
       can still complete.
     - Derived from the RTL's register stages and confirmed on 2,850
       simulated commits across phases and reset times: answered from
       35 ns before the fall of ``lookup_rst_n``, order free from 32.5 to
       35 ns, no response below 32.5 ns, for an idle engine (the
       interface, section Lookup reset). The sweep's 33 to 39 host edges
       were the gap between its samples, which step by 8 cycles. The
       locked bench does not check the bound, which stands open in
       signoff/pending.
   * - 3
     - The run record Release 1.4 does not say why M2 to M5 missed setup
       by more than M2 to M4.
     - The stage's path reports of those two runs were written to a
       scratch build folder that was not kept; their logs hold the summary
       lines alone (-51.5 and -71.3 ps, totals -675.3 and -823.8 ps, 5,120
       and 3,667 nets held). The record now says that the cause cannot be
       given from what was kept.
   * - 4
     - The bench's commit count cases were last changed after their author
       read the patched update engine.
     - A reader who had not read the RTL checked them against the
       interface alone and found six wrong outcomes that the bench
       accepts (table below). Their fixes wait for the bench's lock to be
       lifted, and each stands in signoff/pending.
   * - 5
     - The band's skew varied from 9.8 to 19.9 ps between builds.
     - The top's tree settings now fix the leaf clusters (36 registers
       within 60 um), and the release record gives the band skew of each
       build that it names.

The commit count cases, read against the interface alone:

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - Id
     - Wrong outcome that the bench accepts
     - Severity
     - Runs that reach it
   * - B1
     - Responses queued behind an offered one come out after a lookup
       reset with their old counts; the interface drops all but the
       offered one.
     - high
     - ``test=ping`` (six commits and six pings behind a held response)
       and ``test=lookup_reset``; nothing checks it.
   * - B2
     - Status codes, opcodes and limits come from the design's package, so
       a misnumbered code passes.
     - medium
     - Every run.
   * - B3
     - A ping or commit answered OK between the fall of ``lookup_rst_n``
       and the bench's flush mark may carry too low a count.
     - medium
     - None sends a ping there; the commits there are held exactly by
       another check.
   * - B4
     - After a host reset, a second count-bearing packet sent before the
       first is answered keeps a wide range, so a count may go back.
     - medium
     - None.
   * - B5
     - Aborted is accepted for a one-beat packet and halted for a restart
       in a reset window.
     - low
     - None sends them there.
   * - B6
     - A host reset widens the count over a commit whose OK response was
       already offered.
     - low
     - ``test=resets``; exact checks of ``test=ping`` catch the same wrong
       count.

The reader also found that the bench's lookup clock runs at 626 ps, since
a 1 ps time precision rounds its half period, and that the interface leaves
open the response FIFO's depth and when the engine takes a queued command,
where the bench rightly keeps ranges. Sign-off's bench runs add the design
file's period of 0.625 ns to every run, so the runs do simulate the new
clock.
