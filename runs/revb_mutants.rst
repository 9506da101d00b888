Mutants of revision B's top
===========================

The sign-off's mutation check of revision B's top caught 24 of the 30 mutants
that it drew from the patched RTL in the second release run (commit
``c2108c1``), where 26 are needed. The draw is not that of revision A's top,
which caught 26 of 30, because the patch changes the RTL that it is drawn
from. The check simulates one flattened netlist of the whole cluster, written
by Yosys with every mutant behind a select, and the testbench sees only the
top's ports. RTL assertions are not part of that netlist.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it does at the ports
   * - 3
     - ``~defer`` stuck at 1 in ``fill_write`` of engine 1's ``me_bank_arb``
     - ``fill_done`` rises in every cycle that beat 7 is deferred, so a parked
       row can issue up to four cycles early. The beat is still written
       before the row reads it, so only timing changes.
   * - 6
     - ``op_id[0]`` stuck at 0 in one slot's id compare of engine 4's search
       queue
     - The compare is that of slot 10, which holds an entry only when the
       queue holds eleven searches. The search window lets only the searches
       of two blocks, eight at most, into the queue, so no input reaches it.
   * - 16
     - bit 5 of the upper half of the search counter stuck at 0
     - Visible after 2,097,152 searches, far beyond any bench run.
   * - 17
     - bit 1 inverted in the saturation compare of a held beat's age
     - Shows only for a fill that waits 253 cycles or more in an engine's
       fill register. ``fill_ready`` is never low for more than four cycles
       outside reset, and the longest wait in the workload is 19 cycles.
   * - 26
     - ``queue_head_valid`` stuck at 1 in ``queue_dequeue`` of engine 3
     - Redundant: both other terms of the expression contain
       ``queue_head_valid``. The proof of equivalence did not finish in the
       time that the check allows, so it counts as a survivor.
   * - 32
     - ``queue_update`` stuck at 0 in engine 1's candidate generator
     - Bound falls never reach the queue, so searches are served by the bound
       of their last insert. Results are unchanged, but tile requests and
       results come in another order and at other times.

Attempts
--------

First, a check bound into ``me_bank_arb`` in revision B's cluster bench
compared ``fill_done`` with the writes of beat 7. It failed on an RTL copy
with mutant 3, but the sign-off's mutants run on the flattened netlist, where
no ``me_bank_arb`` exists for the bind, and the testbench must not reach
inside the design in any case. The check was removed again (commit
``d6642ce``).

Second, every one of the eleven bench runs was traced at the ports (each
result and each tile request, with its cycle) on the flattened netlist, with
no mutant and with mutants 3, 6 and 32. Every run passed under every mutant.
The table gives the cycles of each run, and marks the runs whose port trace
differs from the unmutated one.

.. list-table::
   :header-rows: 1

   * - Run
     - No mutant
     - Mutant 3
     - Mutant 6
     - Mutant 32
   * - workload
     - 21,593
     - 21,593, results of one block 128 cycles earlier
     - 21,593
     - 21,593
   * - reset_core
     - 5,451
     - 5,451
     - 5,451
     - 5,437, differs
   * - reset_ring
     - 3,646
     - 3,646
     - 3,646
     - 3,525, differs
   * - early_term
     - 10,421
     - 10,421
     - 10,421
     - 10,748, differs
   * - random, seeds 1, 2 and 3
     - 7,290, 8,226 and 6,890
     - same
     - same
     - 6,976, 8,209 and 6,321, all differ
   * - cache_corners, invalidate, fabric_ready, one_engine
     - 7,462, 5,224, 5,921 and 25,069
     - same
     - same
     - same

Mutant 32 makes some runs faster and some slower, so no bound on run time
from the specification separates it from the design.

Third, a directed test, ``test=bound_order``, now checks the queue order in
engine 1 through the fabric requests alone. A steady search S runs on cached
tiles until its last row, which misses. A search F of the next block matches
on its first row, whose tile is held for four rows' time, so that S is back
in the queue with a finite bound when F's row issues. Once that row has
computed, F's bound lies far below that of S, so F must come to the head and
request the tiles of its second row before S requests those of its last row.
The reference model confirms the costs before the run. On the flattened
netlist, the test passed unmutated from five seeds with all-ones and random
starts, and failed under mutant 32 in every one of them; mutants 3 and 6
passed it. Revision A's RTL passed it too. The margin on the mutant's side is
about three rows: if the hold ended before S's first row computed, S would
come back with all ones behind F.

In the release 1.0 run (commit ``05d61e4``, ``runs/release_1_0.rst``) the
new test caught mutant 32, so revision B's top caught 25 of 30, still one
short, with 15 of 20 in control logic. Revision A's draw holds the same
``queue_update`` mutant, and its top now catches 27 of 30. Mutant 3 is the
only survivor left that an input can reach, and it changes only when a
parked row issues, by up to four cycles, so no check at the ports that
follows from the specification tells it from the design.

.. code-block:: text

   3,all,survived,,"build/revb/rtl/me_bank_arb.sv:105: '~defer' stuck at 1, in the logic of u_engine1.u_array_path.u_bank_arb.fill_write"
   6,all,survived,,"build/revb/rtl/me_search_queue.sv:41: u_engine4.u_search_queue.op_id[0] stuck at 0 in 'slot_entry[i].id == op_id', ..."
   16,all,survived,,"build/revb/rtl/me_counter.sv:30: bit 5 of 'value[31:16] + 16'(carry)' stuck at 0, ..."
   17,all,survived,,"build/revb/rtl/me_fill_route.sv:162: bit 1 of 'held_age_q[e]' inverted in 'age == 8'hff', ..."
   26,all,survived,,"build/revb/rtl/me_cand_gen.sv:297: u_engine3.u_cand_gen.queue_head_valid stuck at 1 in 'state == IDLE && queue_head_valid', ..."
   32,all,caught,"test=bound_order,revision=b",build/revb/rtl/me_cand_gen.sv:169: u_engine1.u_cand_gen.queue_update stuck at 0

Attempts for release 1.1
------------------------

Three more attempts were made on the survivors that an input might reach, and
the control draw's survivors were each given a test or a reason. Figures are
from revision B's flattened mutant netlist of the release 1.0 run, built with
the new bench sources, and from revision B's RTL with a mutation applied by
hand where a trace was needed.

**Mutant 3, a stale read at the worst case.** ``test=bound_order`` now ends
with a phase in engine 1 in which search P parks on tile T and its first step
reads pixel rows 14 and 15 of T, which are banks (p, 2) and (p, 3) at address
``{set, way, 3}``, the words that beat 7 writes. The fabric holds beat 7 of T
while a steady search A runs three rows on held tiles, and releases it 30 or
31 cycles past A's third row. A's rows start on odd pixel rows, because at 32
units a beat conflicts with only every other step otherwise. At offset 30 the
beat is deferred four times with A's last read in the fourth cycle. The
scoreboard checks P's costs, and ``FILL_LATENCY`` must read 7 (three cycles on
the fill path and four deferrals) after one release and less after the other,
which shows that the offsets straddle the end of A's reads. The phase passes
on both revisions and under mutant 3. Counting from the first deferral D0,
the trace gives:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``fill_done`` under mutant 3 (D0+5 without it)
     - D0+1
   * - parked row chosen to leave its miss slot
     - D0+3
   * - row record taken, and beat 7 written at the latest
     - D0+4
   * - P's first step issued
     - D0+5
   * - P's first read of beat 7's words
     - D0+6

The first read lands two cycles after the latest write, so a stale read would
need seven deferrals against the bound of four. A scratch RTL with mutant 3
and an eight-deferral counter, released two and three cycles earlier, failed
the phase on P's costs (16x16 cost 4028 against 181), so the phase does see a
stale read where one can happen.

The five cycles from ``fill_done`` to the first read come from the miss slot
being chosen a cycle ahead, the row output register and the array path's
record. The specification states none of them, no port shows them (a parked
row's results leave only after its whole search, and a single deferred beat
does not lower ``fab_fill_ready``), and an integrator has no use for a lower
bound on that delay. No rule was added to the specification, so the engine
bench has no new check for it either.

**Mutant 3, the repeated pulse.** Under mutant 3 ``fill_done`` stays high in
every cycle from D0+1 to D0+5 with the same tag, and a pulse that met a new
allocation of the same slot would mark the new tile valid before its fill.
That cannot happen. Only a parked row allocates, and it pins the way before
``alloc_held``. The way is unpinned only after the parked row leaves its miss
slot, which needs ``fill_done``, so the pin count first reaches zero at D0+4
and a lookup's victim choice can take the way at D0+6 at the earliest.
Allocation follows at least five cycles after the victim choice, at D0+11,
six cycles after the last pulse. An invalidate cannot meet a pulse either,
since the engine shows idle only once the parked row has gone, and
``cfg_invalidate`` follows at D0+7. Probes in every run of the bench on the
hand-mutated RTL agree. No way was ever pending without a pin, and a slot was
allocated again at least 308 cycles after a pulse for it.

**Mutant 26, the proof's patience.** The mutants report of the release 1.0 run
shows the proof of mutant 26 under a CPU limit of 20 s (``prlimit --cpu=20``
in its command), at the top's ``patience = 4``. The engine's configurations,
at the default patience of 1, give their proofs the same 20 s. Patience
multiplies each tool's wall-clock time-out, not this limit, so a larger
patience cannot let the proof decide. The proof of mutant 26 printed nothing
before the limit ended it, so it stays undecided and counts as a survivor.

**Mutant 6.** The specification's search window section now states that the
window lets at most eight searches into the 16-entry queue, so entries 8 to
15 never hold a search in either revision, and the design review lists this as
weakness W6 beside W3.

Control survivors
-----------------

The control draw passed at 15 of 20 in the release 1.0 run. Its five
survivors each now fail a phase added at the end of an existing run, and
each phase passes unmutated on the RTL and the flattened netlist of both
revisions. Revision A's draw holds the same five faults under other numbers,
all survivors there too, and the same phases catch them.

.. list-table::
   :header-rows: 1

   * - Mutant (B, A)
     - Change
     - What shows it at the ports
     - Phase
   * - 100, 99
     - ``&fill_beat_q`` inverted in engine 6's ``last_beat``, so
       ``fill_done`` follows beats 0 to 6 and not beat 7
     - a row that waits on a tile reads words not yet written when the
       fabric pauses inside the tile: wrong costs (16x16 cost 3003 against
       169)
     - ``fabric_ready``: one block in every engine, each search waiting on
       two new tiles, with the fabric pausing 40 to 60 cycles before one
       beat of every tile
   * - 108, 107
     - bit 3 of search slot 5's row counter stuck at 0 in engine 6
     - the row counter falls back from 8 to 1, so the search never ends and
       its results never come
     - ``early_term``: six searches at once in every engine, the sixth
       matching its reference at candidate row 9
   * - 105, 104
     - ``write_wait`` inverted in engine 1's current-block buffers
     - pixel beats are held back and the array idles: 613 array cycles
       between the two reads, against 1,921 unmutated
     - ``bound_order``: eleven one-row blocks on resident tiles, over which
       ``ARRAY_BUSY`` may fall short of the cycles between two reads only by
       four pixel writes per block
   * - 90, 90
     - bit 4 of engine 1's result pointer stuck at 0
     - the empty engine looks full after its sixteenth block, so the
       dispatcher sends the seventeenth elsewhere, which requests tiles
     - ``bound_order``: the block after engine 1's sixteenth must stay there
       and make no tile request
   * - 101, 100
     - one compare of engine 4's pin decode stuck at 1 (set 4, way 2)
     - a pin that is never released, so a tile is requested twice
     - ``one_engine``: after a core reset, one block of four references that
       fills all four ways of six sets, sent twice, with each of its 24 tiles
       requested exactly once

In the release 1.1 run (commit ``cd76b34``, ``runs/release_1_1.rst``) revision
B's top caught 25 of 30 mutants, with the same five survivors, and all 20 of
its control draw. Revision A's top caught 27 of 30 and 19 of 20, its one
control survivor being 109 (``advance`` of the fill route stuck at 1), which
the phases above do not reach.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2823 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
         note: survivor 3 (all): build/revb/rtl/me_bank_arb.sv:105: '~defer' stuck at 1, in the logic of u_engine1.u_array_path.u_bank_arb.fill_write
