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
