Bench against the drawn mutants
===============================

The sign-off command's mutant check was run on the bench of commit 4bc17bb
at both levels. It caught 24 of 30 mutants at the top (the bar is 26) and
22 of 30 at the slice. The survivors showed that the bench used too few
index entries and node shapes, never filled every response FIFO position
with distinct responses, never checked the result data while
``result_valid`` was low, and never showed that a lookup reset clears the
index valid bits.

The bench now checks the zero result data in every cycle, fills the response
FIFO in each of its eight positions, sends runaway packets at the length
limit, loads random tables with all 80 entries and keys around every
boundary in every slice, and rewrites a node at every level under random
tables.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After (commit f7b4309)
   * - ``lpm_top``
     - 24 of 30, control 19 of 20
     - 30 of 30, control 20 of 20
   * - ``lpm_slice``
     - 22 of 30, control 20 of 20
     - 29 of 30, control 20 of 20

The slice's remaining survivor, ``word_bus_valid`` stuck at 1, changes only
the word copies between writes. Every write token is preceded by a full
refill of its group's copy, and a copy reaches the macros only while a token
drives the write enable, so no port shows it. It stays counted as a
survivor.

The closure run of ``make signoff`` (commit aeec3d2) drew the same slice
survivor and one at the top: ``u_slice1.u_copy_3.part[1].data_q[29]`` stuck
at 0 (``lpm_word_copy``, the line ``data_q <= in_data;``). That flop holds
bit 61 of the level 3 node word, which the interface reserves on levels 1 to
5 (write as zero, ignored), and every level drops it after the read. A node
word can't be read back through any port, so no test can tell the mutant
from the design, and it stays counted as a survivor. Both levels caught 29
of 30, against the bar of 26.

The check reported top mutant 9 (mutant 10 in the closure run) as proved
equivalent, and replaced it with another draw, as it does with every proved
mutant. The mutant holds the staging buffer's read bank at 0 in
``lpm_staging_buffer``, at the line ``read_bank <= addr[8];`` (the mutant
file gives it as ``u_staging.read_bank stuck at 0``). The proof cuts out the
staging macros, so it can't see that reads of the upper bank then return the
lower bank's words. The same fault, applied by hand to a copy of the RTL of
commit 954f23c as ``read_bank <= 1'b0;``, fails the bench run ``+test=routes
+seed=1`` with 13,502 errors, the first at 10,856.8 ns (slice 0 answers key
02215b0dca81 with a miss where epoch 3 has hop 02292). An earlier bench gave
3,096 errors on the same copy. The draw and the score stay as they are, so
no row is listed for it.
