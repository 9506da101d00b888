Revision B: review, patches, ECO and workload
=============================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

Revision B holds a fill beat that meets an array read on one of its banks for
up to four cycles, with ``fill_ready`` low, and then writes it. The change was
reviewed before the patch was written, by a reviewer who had only the
requirements, the specification and the change's description. The eleven
findings (B1 to B11 in the design review) are answered in the specification's
sections on bank arbitration and revision B and in the interface document.
The blocking one was that revision B separates a full fill register, a fill
write and a repeated read, so every consumer had to be keyed on the right one.
The RTL keys all of them on ``read_lost``, which the patch redefines, so the
change stays inside ``me_bank_arb`` with its ports unchanged. The ``ID``
register stays 0x5EAC0001, since the top does not change.

Patches
-------

``eco/rev_b_rtl.patch`` adds a 2-bit deferral count and a flag on the
ungated clock with the logic reset. Synthesis of the patched engine gives
34,414 cells and 10,963 flip-flops, three more than revision A.
``eco/rev_b_bench.patch`` selects the revision by ``+revision=b`` in every
run (the revision B design files add it), bounds conflict-free beats at 5
cycles and all beats at 19 in the cluster bench, counts deferrals at the
engine's ``fill_ready`` in the engine bench and fails a run of more than four,
and checks both revisions' rules cycle by cycle in the unit bench. Every run
passes on revision B: 11 in the cluster bench, 12 in the engine bench and 3
unit benches, and each new check was seen to fail on a mutant of the rule it
checks.

Workload
--------

Both revisions ran the cluster's ``test=workload`` with the patched bench,
seed 1, on the RTL of commit ``a0d9ca4``. The patched bench waits until every
engine is idle before it clears the counters after the warm-up, which moves
revision A's streaming figures a little from the frozen bench's (61.14% and 0
stall cycles).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - ``search_rate_mps``
     - 3.320
     - 3.320
   * - ``array_util_pct`` (streaming)
     - 61.97
     - 59.27
   * - ``fill_stall_cycles``
     - 0
     - 1,967
   * - ``fill_latency_max`` (conflict-free beats)
     - 3
     - 3
   * - ``fill_latency_all_max``
     - 3
     - 19
   * - ``fill_beat_rate`` (beats per 1,024 cycles)
     - 261.5
     - 259.8
   * - deferrals (engine bench, workload)
     - 0
     - 342 cycles over 91 of 392 beats
   * - cycles of the run
     - 20,972
     - 21,593

The hit phase fetches no tiles, so the search rate does not move. In the
streaming phase revision B costs 2.7 points of array utilization. A held beat
usually meets a read in each of its four cycles at 32 units, so it is written
in the fifth against a read, which is then repeated as in revision A, and
the fill path stalls as well. Revision B gains only where a conflict clears
within the four cycles.

ECO on the release engine
-------------------------

``make DESIGN=me_engine THREADS=6 revb-synth revb-eco`` patched the final
engine of the release run (``runs/me_engine_eco.rst`` describes the stage).
The clock tree, the grid, the macros and every unchanged cell stayed where
they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - changed points of the netlist, new flip-flops
     - 239, 3
   * - cells added, removed, resized, moved
     - 122, 103, 5, 0
   * - nets routed again
     - 249
   * - setup at SS, flow's final report
     - -242.6 ps, at ``fill_ready``
   * - hold at FF, flow's final report
     - +13.2 ps
   * - new flip-flops
     - in chain 0 (5,483 flip-flops), on existing clock leaves

The miss is the new path from the array's read requests through the conflict
to ``fill_ready``, which revision B needs in the same cycle. It takes about
490 ps inside the engine, from the sequencer at the foot of the bank row to
the port on the spine edge, while the top uses up to 800 ps of the cycle for
``fill_ready`` (its AND over eight engines and the spine stage's enables). The
port budget of 880 ps leaves the engine 249 ps. No placement of about a
hundred cells closes that, so the ECO is not signed off. A ``fill_ready``
from a register would need the deferral decided a cycle ahead, from the
sequencer's next reads, which is an RTL change of revision B with its own
review.

The whole sign-off run of the revision B engine was stopped after 80 minutes
to leave the cores to revision A's top. By then it had passed lock,
placement, grid, size, structure, design, frozen, lvs, equiv, bench, ir and
gatesim, and failed slack (``fill_ready``, -218 ps at SS and -64 ps at TT)
and electrical (``fill_ready`` driven without a port buffer).

Not run: the top's whole run with revision B's views, and the scan shift and
four-state simulations on revision B's netlist.

``fill_ready`` from a flip-flop
-------------------------------

The RTL change that the miss above called for is now in
``eco/rev_b_rtl.patch``. The bank arbiter forms the next cycle's deferral
from the next values of the held beat's valid bit, parity and beat bit, the
flag, and the read requests that P1 will take, which ``me_array_path`` now
passes to it. The inverse of that deferral sits in a fourth flip-flop, and
``fill_ready`` is that flip-flop ANDed with the reset flop. The rule is
unchanged, so the port carries the same value in every cycle. It was reviewed
before the patch was written (design review B12.1 to B12.11). Two assertions
check it in every revision B run, ``ready_follows_rule`` (the port against
the rule's same-cycle value) and ``lookahead_matches`` (the read requests
that P1 takes against those announced). Each failed on a mutant, the first in
the bank arbiter's unit bench on a look-ahead that read the current requests,
the second in three engine bench runs on a look-ahead without the hold of a
lost read.

Every revision B bench run passed, with the workload figures above unchanged
(59.27%, 1,967 stall cycles, fill bound 3 cycles, 342 deferrals over 91
beats). The ECO's fourth run (``runs/me_engine_eco.rst``) added 258 cells and
moved 10, and the engine's whole run then passed slack (+23.5 ps at SS, with
``fill_ready`` 92 ps inside its budget) and electrical, the port buffer being
kept by the stage.
