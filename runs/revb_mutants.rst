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
