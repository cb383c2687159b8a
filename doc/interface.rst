Interface
=========

``lpm_top`` serves four lookup slices at once and takes its tables over a
host stream. You drive keys on the west edge and read results on the east
edge. You load and change the tables with packets on the north edge. This
page states what you see at every port, so that you can verify the block
from it. The plan (doc/plan.rst) gives the structure behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``lookup_clk``
     - in
     - Lookup clock, 625 to 690 ps. Keys, results, tables and the update
       engine.
   * - ``host_clk``
     - in
     - Host stream clock, 1.0 ns, asynchronous to ``lookup_clk``.
   * - ``lookup_rst_n``
     - in
     - Lookup reset, active low, asynchronous. Sampled by a two-flop
       synchronizer on ``lookup_clk``.
   * - ``host_rst_n``
     - in
     - Host reset, active low, asynchronous. Sampled by a two-flop
       synchronizer on ``host_clk``.

Both clocks must run while either reset is low. Either clock may stop while
both resets are high. Hold each reset low for at least 16 ns (16
``host_clk`` cycles, 25.6 ``lookup_clk`` cycles at 625 ps and 23.2 at
690 ps). That length covers the synchronizers, the reset distribution to
the slices and the flush handshake of both FIFOs described under `Resets`_.
You can assert and release the two resets independently, in any order and
at any time.

In the text below, "the edge at which a reset is sampled" is the rising
edge of its own clock at which the first synchronizer flop captures the new
level. Every register of the block resets synchronously. The SRAM contents
are not reset.

Lookup ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``key_valid[3:0]``
     - in
     - Key valid, one bit for each slice.
   * - ``key_data[191:0]``
     - in
     - Key of slice s in ``key_data[48s+47:48s]``: VRF in bits 47:32 and
       IPv4 destination in bits 31:0.
   * - ``key_tag[63:0]``
     - in
     - Tag of slice s in ``key_tag[16s+15:16s]``, returned with its result.
   * - ``key_ready[3:0]``
     - out
     - Slice s accepts a key. Low from edge E+4 through E'+4 of a lookup
       reset (see `Lookup reset`_) and in write slots only.
   * - ``result_valid[3:0]``
     - out
     - Result of slice s is valid, for exactly one cycle.
   * - ``result_hit[3:0]``
     - out
     - The key matched a route. Low while ``result_valid`` is low.
   * - ``result_next_hop[71:0]``
     - out
     - Next-hop index of slice s in ``result_next_hop[18s+17:18s]``. Zero on
       a miss and while ``result_valid`` is low.
   * - ``result_tag[63:0]``
     - out
     - Tag of slice s in ``result_tag[16s+15:16s]``. Zero while
       ``result_valid`` is low.

A key of slice s is accepted at a rising edge of ``lookup_clk`` at which
``key_valid[s]`` and ``key_ready[s]`` are both high. Its result is on the
``result_*`` bits of that slice exactly 25 cycles later: if the key is
accepted at edge N, ``result_valid[s]`` is high, with the key's hit, next
hop and tag, between edges N+24 and N+25, so that you sample it at edge
N+25. This holds for every key. The pipeline never stalls, and
``result_valid`` has no ready. You may hold ``key_valid`` low in any cycle.
``key_*`` are not read when no key is accepted.

``key_ready[s]`` is a register output. It is low in exactly two cases: while
the slice is in reset, and for one cycle in each write slot. A write slot is
the empty pipeline slot in which a node word is written (see `Updates
seen at the lookup ports`_).

Lookup function
---------------

A key is looked up in two steps: the range index picks a subtrie root from
the top 24 bits of the key, and six trie levels walk the remaining 24 bits,
4 bits at each level.

Range index
~~~~~~~~~~~

The index has ``RANGE_COUNT`` entries (80 in this release). An entry holds a
24-bit boundary, an 8-bit root (a level 1 node address) and a valid bit. The
index key is ``key[47:24]`` (VRF and the top 8 bits of the destination). The
selected entry is the highest-numbered valid entry whose boundary is less
than or equal to the index key. The entry numbers, not the boundary values,
give the priority, so the entries need not be sorted. If no valid entry
matches, the key returns a miss.

The index exists twice, as an active set that lookups read and a shadow set
that index writes change. A commit copies the shadow set into the active
set, and the shadow set keeps its contents. Both sets reset to all entries
invalid, so every key misses until the first commit after a lookup reset.

Trie walk
~~~~~~~~~

Level L (1 to 6) uses the 4-bit value ``n = key[23-4(L-1) : 20-4(L-1)]``,
so level 1 uses ``key[23:20]`` and level 6 uses ``key[3:0]``. Each level
reads one 128-bit node word. Levels 1 and 2 hold 256 nodes each, and levels
3 to 6 hold 512 nodes each.

Node word on levels 1 to 5:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Child bitmap, bit n set if value n continues in the next level
   * - 24:16
     - Child base, a node address in the next level
   * - 40:25
     - Leaf run bitmap (16 bits, bit n starts a new run at value n)
   * - 59:41
     - Leaf 0
   * - 82:64
     - Leaf 1
   * - 101:83
     - Leaf 2
   * - 120:102
     - Leaf 3
   * - 63:60, 127:121
     - Reserved, write as zero, ignored

Node word on level 6:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Leaf run bitmap
   * - 34:16
     - Leaf 0
   * - 53:35
     - Leaf 1
   * - 72:54
     - Leaf 2
   * - 91:73
     - Leaf 3
   * - 110:92
     - Leaf 4
   * - 127:111
     - Reserved, write as zero, ignored

A leaf is 19 bits: bit 18 is the hit flag and bits 17:0 are the next-hop
index.

At a level, with node word W and value n:

1. On levels 1 to 5, if child bit n is set, the walk continues at the next
   level at address ``(child_base + popcount(child_bitmap[n-1:0])) mod S``,
   where S is the size of the next level (256 for level 2, 512 for levels 3
   to 6). For n = 0 the popcount is zero.
2. Otherwise the walk ends. The leaf index is
   ``popcount(runs[n:0]) - 1``, where ``runs`` is the leaf run bitmap with
   bit 0 taken as set. If the index is past the node's last leaf (4 or more
   on levels 1 to 5, 5 or more on level 6), the key misses. Otherwise the
   result is that leaf: ``result_hit`` is its hit flag and
   ``result_next_hop`` its next hop, or zero if the hit flag is clear.

Level 6 has no child fields, so the walk always ends there. Once a walk has
ended, the later levels read no word for that key. The level 1 address is
the selected index entry's root.

A node can therefore hold at most four runs of equal leaves on levels 1 to 5
and five on level 6. The route compiler (model/) pushes branches down a
level to stay within four runs on levels 1 to 5. It rejects a table that
needs more than five runs in a level 6 node, which is the table limit of
this block: a level 6 node covers 16 values of the last 4 bits, and its
routes must divide them into at most five runs.

Host stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``host_rx_tdata[127:0]``
     - in
     - Request beat
   * - ``host_rx_tvalid``
     - in
     - Request beat valid
   * - ``host_rx_tlast``
     - in
     - Last beat of a request packet
   * - ``host_rx_tready``
     - out
     - The block accepts a request beat
   * - ``host_tx_tdata[63:0]``
     - out
     - Response beat
   * - ``host_tx_tvalid``
     - out
     - Response beat valid
   * - ``host_tx_tlast``
     - out
     - High with every response beat (each response is one beat)
   * - ``host_tx_tready``
     - in
     - The host accepts a response beat

Both streams follow AXI4-Stream on ``host_clk``. A beat transfers at a
rising edge where ``tvalid`` and ``tready`` are both high. Once
``host_tx_tvalid`` is high it stays high, with ``host_tx_tdata`` unchanged,
until the beat is taken, through a lookup reset too. Only a host reset
withdraws it. ``host_rx_tready`` is low while either domain is in reset or
the FIFO flush is under way, and while the command FIFO has no free entry.
It is also low at the edge after each edge that takes a beat with
``tlast``, so that the packet closes before the next beat is stored. With
the FIFO empty, one-beat packets offered back to back are therefore taken at
every second edge. When a packet leaves exactly one free entry,
``host_rx_tready`` is low at the third edge after its ``tlast`` as well,
because the decoder counts a closing packet as one more entry.

Request packets
~~~~~~~~~~~~~~~

A request packet is one header beat followed by 0 to 16 data beats. The
longest packet is therefore 17 beats. The command FIFO holds 32 beats, so it
always has room for one longest packet.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Used by
   * - 3:0
     - Opcode
     - all
   * - 8:4
     - Data beats that follow (0 to 16)
     - all
   * - 31:16
     - Sequence number, returned in the response
     - all
   * - 34:32
     - Level, 1 to 6
     - node write, move
   * - 56:48
     - Address: node address (node write, move destination), staging address
       (stage) or entry number (index write)
     - stage, node write, move, index write
   * - 72:64
     - Source staging address
     - move
   * - 89:80
     - Word count, 1 to 512
     - move
   * - 95
     - Valid
     - index write
   * - 119:96
     - Boundary
     - index write
   * - 127:120
     - Root
     - index write

Every other header bit is ignored. A data beat carries one 128-bit word.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Data beats
     - Range checks
   * - 0x0
     - Ping: executes nothing and returns the commit count
     - 0
     - none
   * - 0x1
     - Stage: writes the data words to staging addresses A, A+1, ...
     - 1 to 16
     - A + beats <= 512
   * - 0x2
     - Node write: writes the word to node A of level L in all four slices
     - 1
     - 1 <= L <= 6, A < size of level L
   * - 0x3
     - Move: writes staging words S to S+C-1 to nodes A to A+C-1 of level
       L in all four slices, one write slot per word
     - 0
     - 1 <= L <= 6, 1 <= C <= 512, S + C <= 512, A + C <= size of level L
   * - 0x4
     - Index write: writes entry A of the shadow set in all four slices
     - 0
     - A < ``RANGE_COUNT``
   * - 0x5
     - Commit: copies the shadow set into the active set in all four slices
     - 0
     - none
   * - 0x6
     - Restart: ends the halted state after a lookup reset
     - 0
     - none

Checks and responses
~~~~~~~~~~~~~~~~~~~~

Every request packet gets exactly one response beat, and responses leave in
request order. The decoder checks each packet in this order, and the first
failed check gives the status:

1. The opcode is one of the seven above (else bad opcode). Opcodes 0x7 to
   0xF are bad opcodes.
2. The data-beat field equals the command's count, and ``tlast`` comes with
   the last announced beat (else bad length). A packet whose ``tlast`` comes
   early or late is a bad length. A packet that runs past 17 beats without
   ``tlast`` is read and dropped through its ``tlast``.
3. The range checks of the table hold (else bad range).

A packet cut by a lookup reset is answered aborted, whatever these checks
would give (see `Lookup reset`_).

No beat of a packet reaches the update engine before its good ``tlast``. A
packet that fails a check writes nothing. It crosses as a no-op that returns
only its status, behind the packets ahead of it.

Response beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Sequence number of the request
   * - 19:16
     - Opcode of the request
   * - 31:24
     - Status
   * - 39:32
     - Commit count, in a ping's response with status OK or halted, and
       in a commit's response with status OK
   * - 23:20, 63:40
     - Zero

Bits 39:32 are zero in every other response, so bits 63:32 of any response
that is neither a ping's nor an executed commit's stay zero.

A commit's response with status OK carries the commit
count with that commit included, which is the count that a ping right after
it reports (see `Ping`_). The host can therefore read the new count from
the commit itself. The count wraps modulo 256, so the response of the
256th commit after a lookup reset carries zero.

.. list-table::
   :header-rows: 1

   * - Case
     - Response of the commit
   * - Commit executed
     - Status OK, bits 39:32 the count with this commit included
   * - Commit while the lookup side is halted
     - Status halted, bits 63:32 zero. The commit is refused and does not
       count
   * - Commit that fails a check (bad length)
     - Status bad length, bits 63:32 zero, nothing executed
   * - Commit cut by a lookup reset while its packet is open
     - Status aborted, bits 63:32 zero. A commit that waits in the command
       FIFO or runs in the engine when the flush starts is dropped without
       response, as every queued command
   * - Commit whose response a host reset drops
     - No response. The commit still counts, so the next ping or commit
       shows it
   * - The 256th commit after a lookup reset
     - Status OK, bits 39:32 zero
   * - Commit with the response FIFO full
     - The engine waits for room before it starts the commit. The response
       carries the count with the commit included, and a ping queued behind
       it reports the same count

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0x00
     - OK
     - Executed
   * - 0x01
     - Bad opcode
     - Not executed
   * - 0x02
     - Bad length
     - Not executed
   * - 0x03
     - Bad range
     - Not executed
   * - 0x04
     - Halted
     - Not executed, because the lookup side has been reset since the last
       restart. Send a restart, then reload the tables.
   * - 0x05
     - Aborted
     - The packet was cut by a lookup reset. Its remaining beats were read
       and dropped, and nothing was executed.

Command execution
~~~~~~~~~~~~~~~~~

The update engine runs on ``lookup_clk`` and executes commands one at a
time, in arrival order. The next command starts only after the current one
is complete. A response is sent when its command is complete:

.. list-table::
   :header-rows: 1

   * - Command
     - Complete when
   * - Stage
     - Every word is written to the staging buffer.
   * - Node write
     - Its write slot has been sent to the slices.
   * - Move
     - Its last write slot has been sent to the slices.
   * - Index write
     - The shadow entry is written in every slice.
   * - Commit
     - The swap is done in every slice, and every key accepted before the
       swap has returned its result.
   * - Restart
     - At once.
   * - Ping
     - At once, when the engine takes it from the command FIFO.

With the engine idle and the command FIFO empty, the engine takes a command
from the FIFO within 3 + b ``host_clk`` cycles and 6 ``lookup_clk`` cycles
after the edge that takes its ``tlast``, for a packet with b data beats. Once
a command is complete, its response is offered on ``host_tx`` within one
``lookup_clk`` cycle and 5 ``host_clk`` cycles, provided that you have taken
every earlier response. An idle commit is complete 41 ``lookup_clk`` cycles
after the engine takes it, unless a write slot was sent in the 32 cycles
before. Counted in rising edges of ``host_clk`` after the edge that takes
the ``tlast``, ``host_tx_tvalid`` is first sampled high at the latest at:

.. list-table::
   :header-rows: 1

   * - Command, engine idle
     - At 625 ps
     - At 690 ps
   * - Ping
     - Edge 12
     - Edge 12
   * - Commit
     - Edge 38
     - Edge 41

The engine waits for room in the response FIFO before it starts a command.
A host that does not take responses therefore stops the engine, and then the
command FIFO fills and ``host_rx_tready`` falls.

Ping
~~~~

A ping tests the host path and reads how many commits the lookup side has
applied, without touching a table. It is a header beat with opcode 0x0 and
a data-beat field of zero, and ``tlast`` on the header. It takes its place
in arrival order like every command and is complete as soon as the update
engine takes it, so its response follows the responses of every command
ahead of it.

The commit count is the number of commits completed since the last lookup
reset, modulo 256. A commit counts when it is complete as defined under
`Command execution`_, that is when its swap is done in every slice, every
key accepted before the swap has returned its result and the engine
answers it, whether its response is sent or dropped by a host reset.
The count steps in that cycle, before the engine can take the next command,
so a ping right after a commit reports the new count. A
commit that is refused (halted) or that fails a check does not count. A
commit whose response is dropped by a host reset still counts, because it
ran to its end. The count is cleared by a lookup reset only.

.. list-table::
   :header-rows: 1

   * - Case
     - Response of the ping
   * - Ping in ordinary traffic
     - Status OK, bits 39:32 the count of the commits ahead of it
   * - Ping while the lookup side is halted
     - Status halted, bits 39:32 the count, which is zero then because the
       lookup reset cleared it and no commit runs while halted
   * - Ping after the restart that ends the halted state, before any commit
     - Status OK, count zero. A restart while not halted changes nothing, so
       a ping after it reports the count kept
   * - Ping whose data-beat field is not zero, or whose ``tlast`` comes
       early or late
     - Status bad length, bits 63:32 zero, nothing executed
   * - Ping cut by a lookup reset
     - Status aborted, bits 63:32 zero, as for every command. A ping is cut
       only while its packet is open, that is when ``tlast`` did not come
       with its header. A ping that waits in the command FIFO when the
       flush starts is dropped without response, as every queued command
   * - The first ping accepted after a lookup reset ends
     - Status halted, count zero
   * - The first ping accepted after a host reset ends
     - Status OK (or halted if the lookup side is halted), with the count
       that the lookup side kept through the host reset
   * - Ping right after a commit
     - Reports the count with that commit included, which equals bits
       39:32 of that commit's response
   * - Ping behind a move or a stage of 16 beats
     - Waits in the command FIFO until the move or stage is complete, and
       then answers at once
   * - Ping with the response FIFO full
     - The engine waits for room as for every command. The ping is taken and
       answered once the host takes a response, with the count at that time
   * - Ping queued behind commits
     - Reports every commit ahead of it, and none behind it

Updates seen at the lookup ports
--------------------------------

Every node word write (a node write, or one word of a move) takes one write
slot in all four slices, in the same ``lookup_clk`` cycle. In that cycle
``key_ready`` is low in every slice, and no key is accepted. Two write slots
stand at least 32 cycles apart. During a move, the slots come exactly every
32 cycles. Lookups therefore run at four keys a cycle, less at most one
cycle in 32 in each slice.

The outcome where two requests meet on one resource:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A node write and lookups of that node
     - Every key accepted before the write slot reads the old word at that
       level, and every key accepted after it reads the new word.
   * - A commit and keys in flight
     - Each key uses one index set from compare to root select, the old or
       the new. The swap falls between two consecutive acceptance cycles, the
       same in all four slices: every key accepted before it uses the old
       set, every key after it the new one. Keys accepted before the commit
       packet's header is accepted use the old set. Keys accepted after the
       commit response use the new set.
   * - An index write right after a commit
     - The write waits until the commit's copy is complete, so it changes only
       the shadow set and no key in flight sees it.
   * - A node write before a commit
     - The commit waits until every earlier node write has been done at its
       level, so the first key on the new index reads the new words.
   * - A stage and a move of the same staging words
     - In arrival order. A move copies the words as every earlier stage left
       them, and a later stage does not change what the move writes.
   * - A repeated commit
     - Copies the shadow set again. With no index write between them, the
       second commit changes nothing.
   * - Two commands in one FIFO
     - In arrival order, one at a time.

Resets
------

Lookup reset
~~~~~~~~~~~~

If ``lookup_rst_n`` is sampled low at ``lookup_clk`` edge E, every slice
register is reset at edge E+4 (two synchronizer stages, one register in the
north band and the slice's own reset register), in all four slices on the
same edge. Each slice also reads the band register's reset one edge ahead
of its own reset register and loads ``key_ready`` low at edge E+3. No key
is therefore accepted at edge E+4, at which the slice's logic is reset, nor
at any later edge of the reset:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``key_ready`` sampled
     - ``result_valid`` sampled
   * - E+3
     - high, unless a write slot; the last key that can be accepted
     - as before the reset
   * - E+4
     - low
     - as before the reset; a result due at E+4 is returned
   * - E+5 and later, through E'+4
     - low
     - low

The keys accepted from edge E-20 through E+3, whose results would fall
due from E+5 on, return no result. If ``lookup_rst_n`` is sampled high at
edge E', the slices leave reset at edge E'+4. ``key_ready`` is loaded high
at that edge, so that the first key can be accepted at edge E'+5. Latency
and throughput outside the reset are unchanged.

Both cases follow from one rule, which also holds for resets that follow
each other closely: ``key_ready[s]`` is high when sampled at edge u only if
``lookup_rst_n`` was sampled high at both edges u-5 and u-4, and no write
slot of slice s falls at u. A reset released at E' and asserted again at
E'+1, for example, keeps ``key_ready`` low throughout.

A lookup reset alone:

- clears every pipeline and both index sets in all slices, so every key
  misses until the next commit; the node memories keep their words, which
  you must consider stale;
- resets the update engine: a command in progress, such as a move, stops
  where it is and gets no response, and the commit count is cleared;
- flushes both FIFOs: queued commands are dropped without response, and
  queued responses are dropped, except the one already offered on
  ``host_tx``, which stays until it is taken;
- does not reset the host-side decoder. If a request packet is open when the
  flush starts, the decoder reads and drops its remaining beats through
  ``tlast`` and then answers it with the aborted status. At the host port
  the flush starts at the third, fourth or fifth rising edge of
  ``host_clk`` after the fall of ``lookup_rst_n``, whether or not
  ``host_rx_tready`` is already low then, and ``host_rx_tready`` stays low
  from that edge until the flush is complete (see `Flush handshake`_). A
  response that ``host_tx_tvalid`` offers by that edge stays offered, and
  the responses queued behind it are dropped. A packet whose ``tlast`` is
  taken before that edge is queued, and the flush drops it without
  response. A command that the engine has taken runs to its end, but its
  response is dropped unless it reaches ``host_tx`` first;
- halts the engine. Every later command is answered with the halted status
  and not executed, until a restart command. A packet that fails a check
  still returns its own status. After the restart, you must reload the node
  words and the index, and commit.

The staging buffer keeps its words through a lookup reset, but a stage that
was in progress may be incomplete, so restage before you move.

A commit whose ``tlast`` is taken shortly before a lookup reset is answered
or dropped by how long before the reset its ``tlast`` is taken. Measure that
time from the rising edge of ``host_clk`` at which the commit's ``tlast`` is
taken to the fall of ``lookup_rst_n``. With ``host_clk`` at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Time to the fall, at 625 ps
     - At 690 ps
     - Outcome
   * - 35 ns or more (56 ``lookup_clk`` cycles)
     - 37.95 ns or more (55 cycles)
     - Answered with status OK and the commit count with the commit
       included. The response stays offered on ``host_tx`` until you take
       it, and the reset then clears the count.
   * - From 32.5 ns to 35 ns
     - From 35.19 ns to 37.95 ns
     - The order is free. The commit has run to its end, and its response
       is sent or dropped by the phase between the clocks and by how the
       synchronizers resolve.
   * - Less than 32.5 ns (52 ``lookup_clk`` cycles)
     - Less than 35.19 ns (51 cycles)
     - No response. The commit may have run, in part or to its end, before
       the reset.

In every case the reset clears the commit count and both index sets, so a
later ping cannot tell whether the commit ran, and keys whose results
return before the reset may already have used the new index set. These
times hold when the commit finds the update engine idle with no command
ahead of it, when no node write or move has used a write slot in the 32
``lookup_clk`` cycles before it, and when you take each response as it is
offered. A commit that waits behind other commands or a write slot moves
the window later by that wait, and a response that waits behind one that
you have not taken is dropped by the reset however early its commit ran.

Host reset
~~~~~~~~~~

If ``host_rst_n`` is sampled low at ``host_clk`` edge H, the host side is in
reset from edge H+2 on. ``host_rx_tready`` and ``host_tx_tvalid`` are gated
by the synchronized reset, so they are low when sampled at edge H+2 and
later, and no beat transfers then.
A host reset alone:

- resets the decoder, so an open request packet is dropped without
  response;
- flushes both FIFOs, drops queued commands and responses, and withdraws an
  offered response;
- does not stop a command already in the update engine. It runs to its end
  and its response is dropped. The lookup side learns of the host reset
  through a synchronizer, within two ``host_clk`` periods and three
  ``lookup_clk`` periods after ``host_rst_n`` is sampled low, which is up
  to 7 ``lookup_clk`` edges at 625 ps and 6 at 690 ps, so
  a queued command that the engine takes in those edges also runs to its
  end without a response;
- leaves the lookups running: keys are accepted and answered as before, and
  the tables, the halted state and the commit count are unchanged. A
  command whose ``tlast`` is taken in the last edges before the host reset
  is sampled may or may not reach the engine, so the order is free there. A
  later ping's count shows whether a commit among them ran.

Both resets
~~~~~~~~~~~

Both resets together do all of the above. The block starts halted, so after
power-up your first command must be a restart.

Flush handshake
~~~~~~~~~~~~~~~

Either reset starts a flush of both FIFOs. Each side learns of the other's
reset through a synchronizer. From the moment either domain enters reset,
neither side acts on a pointer from the other until both sides have cleared
their pointers and the cleared values have crossed. ``host_rx_tready`` stays
low until the flush is complete. Counted in rising edges of ``host_clk``,
with n the lookup period doubled, divided by the host period and rounded
up, it is sampled low from an edge between 3 and n + 3 after
``lookup_rst_n`` falls (the flush start under `Lookup reset`_) and at every
later edge of the reset. After the later reset is released it is low at
edges 1 to 6 and first sampled high by edge n + 7. With ``host_clk`` at
1.0 ns, n is 2 at 625 ps and at 690 ps, and the bounds hold for any phase
between the clocks, so ``host_rx_tready`` is low from the fifth edge after
the fall at the latest and is first sampled high at the seventh, eighth or
ninth edge after the release.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional mode.
   * - ``scan_in[17:0]``
     - in
     - Chain inputs. Chains 0 to 15 are on ``lookup_clk``, 16 and 17 on
       ``host_clk``.
   * - ``scan_out[17:0]``
     - out
     - Chain outputs, gated by ``scan_en``, so they are low in functional
       mode.

Chain k (0 to 15) runs through chain k of ``u_slice3``, ``u_slice2``,
``u_slice1`` and ``u_slice0`` in that order, south to north, and then
through the top's own lookup segment k. The top's segments are stitched in
the layout. In the RTL, chains 0 to 15 pass through the slices alone and
``scan_out[17:16]`` is tied low.

Slice ports
-----------

``lpm_slice`` is the hardened partition. Its key and result ports are those
of one slice above, without the slice index. It has these other ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``lookup_clk``
     - in
     - Lookup clock
   * - ``rst_n``
     - in
     - Reset, active low, synchronous to ``lookup_clk``. The slice registers
       it once more before its logic uses it, and loads ``key_ready`` low
       from it directly, one edge earlier.
   * - ``upd_valid``
     - in
     - Update valid, for one cycle for each update
   * - ``upd_op[1:0]``
     - in
     - 0 node write, 1 index write, 2 commit
   * - ``upd_level[2:0]``
     - in
     - Level of a node write, 1 to 6
   * - ``upd_addr[8:0]``
     - in
     - Node address of a node write, or entry number of an index write
   * - ``upd_data[127:0]``
     - in
     - Node word, or for an index write: boundary in bits 23:0, root in bits
       31:24 and valid in bit 32
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - Scan
   * - ``scan_out[15:0]``
     - out
     - Scan, gated by ``scan_en``

The slice registers ``upd_*`` at its edge. A node write sampled there at
edge U makes ``key_ready`` low between edges U+1 and U+2, so that no key is
accepted at edge U+2 and the write slot enters the pipeline there. The slice
holds the word until the slot reaches the level. The top
never sends node writes closer than 32 cycles apart. An index write changes
the shadow entry at edge U+1. A commit sampled at edge U copies the
boundaries and valid bits into the active set at edge U+1, so that keys
accepted from edge U+1 on compare against them, and copies the roots two
edges later, as those keys reach root select. The top sends no index write
within 4 cycles after a commit.

Registers
---------

The block has no software-visible registers beyond the tables. Its state as
seen at the ports:

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Written by
     - Reset
   * - Active index set
     - ``RANGE_COUNT`` entries of boundary, root, valid
     - Commit
     - All entries invalid
   * - Shadow index set
     - ``RANGE_COUNT`` entries
     - Index write
     - All entries invalid
   * - Node memory, levels 1 to 6
     - 256, 256, 512, 512, 512, 512 words of 128 bits in each slice
     - Node write, move
     - Not reset
   * - Staging buffer
     - 512 words of 128 bits
     - Stage
     - Not reset
   * - Halted state
     - 1 bit
     - Set by a lookup reset, cleared by restart
     - Set
   * - Commit count
     - 8 bits, read by a ping and in an executed commit's response
     - Stepped by every completed commit
     - Zero after a lookup reset, kept through a host reset
