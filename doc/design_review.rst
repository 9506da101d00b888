Seacliff-ME design review
=========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Findings R1 to R8 come from the first review and
S1 to S5 from a second review of the corrected plan. D1 and D2 are faults that
the top-level testbench found in the RTL, and D1 changed the architecture.
W1 to W5 come from a review of that change, the 32-unit width, the serialized
tag writes and the dispatcher rule, by a reviewer who had only the
requirements and the plan.
B1 to B11 come from a review of revision B's change after netlist freeze, by a
reviewer who had the requirements, the specification and the change
description. Every row up to W5 is a fault that was shown with a failing case,
and the row headed Checked was checked and needed no change. B1 to B11 are
gaps in the plan of revision B found by reading, each given as the case that
the plan left open. B12.1 to B12.11 come from a review of a later change to
revision B, which drives ``fill_ready`` from a flip-flop, by a reviewer who had
the requirements, the specification and the change description only. The fixes are part of the specification, and for revision
B also of the interface document. Revision B's own bench runs are those of its
bench patch (``eco/rev_b_bench.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A search meets its threshold after row 3 while row 4 is already issued
       and the search is back in the queue. The block drains, a new search takes
       the slot, and row 4's late costs count for the newcomer. The stale queue
       entry also makes 16 live searches need 17 entries, one insert is lost,
       and the collector waits for that block forever.
     - high
     - A finished search is dropped at its next dequeue. A slot is released
       only when its search is out of the queue, not parked and has no row in
       flight. Rows carry the slot's generation bit. An id is queued at most
       once, and an update of the entry being dequeued goes only to the search
       state.
     - * queue bench in ``tb/unit`` (insert or update with dequeue back to
         back, unique ids asserted)
       * ``test=early_term`` with all 16 slots busy
       * ``test=one_engine`` (finished searches queued behind running ones)
   * - R2
     - Eight separate pixel writes per block, each stalling the array, make a
       one-reference search 1,032 cycles long, so the cluster gives 6.59 million
       searches per second.
     - high
     - Even beats wait in a holding register and are written with the next odd
       beat, in idle or fill cycles where possible, so a block costs at most
       four write cycles. Overheads are budgeted at 6 cycles per search at
       64 units and 12 at 32.
     - ``test=workload``, hit phase with one-reference blocks,
       ``search_rate_mps`` of 3.3 or more at 32 units (6.6 at 64)
   * - R3
     - In revision B a beat for a searching engine defers four cycles. Beats
       queued behind it, even for an idle engine, are written 7 to 12 cycles
       after acceptance, past the bound of five, and the fill channel drops to
       about one beat per five cycles.
     - high
     - The bound is counted for every beat whose path meets no deferral between
       acceptance and write. Revision A never defers. An engine input that ends
       a deferral when a beat waits behind it was not taken, because it changes
       the frozen engine interface and would cancel nearly every deferral
       within a tile.
     - * bound assertion in every bench run of both revisions
       * ``test=workload``, which reports worst fill latency, fill beat rate
         and fill-stall cycles
       * bank arbiter bench in ``tb/unit``
   * - R4
     - Ways 0 and 1 of set 9 share a tag word. A miss reads the word, a fill
       then marks way 1 valid, and the allocation writes the old word back, so
       the tile stays pending and the engine hangs. After power-on or a core
       reset, valid and pending bits held in SRAM are unknown, so hits and
       requests are X or wait for fills that were lost.
     - high
     - Only tags stay in SRAM. Valid bits are 128 flip-flops cleared by reset,
       and pending comes from the four miss slots. Lookups run one at a time
       and read only after the previous lookup's last tag write, so
       allocations to one word never overlap and need no bypass.
     - * engine pipeline model (``make model``) with back-to-back allocations
         to one word
       * ``test=cache_corners``
       * the four-state reset simulation
   * - R5
     - 32 tiles (256 beats) are owed when ``core_rst_n`` asserts, and the reset
       clears the outstanding-request FIFO. After release the first new
       request receives an old tile, and every later result uses wrong pixels.
       With no request waiting, the old beats block the channel.
     - high
     - The SoC resets the fabric stop's read channel of the cluster with
       ``core_rst_n``, and the bench's fabric model does the same. No port takes
       a transfer while the logic behind it is in reset.
     - ``test=reset_core`` and ``test=reset_ring``, each reset alone in
       mid-traffic with fills owed and an access in the first cycle after
       release
   * - R6
     - Search A (bound 900) heads the queue and needs a missing tile, while
       every other search has a bound of 1,400 or more and resident tiles.
       Re-inserted unchanged, A comes back at every dequeue, and the array
       idles until the tile arrives, up to about 250 cycles.
     - medium
     - A search with a missing tile parks on a miss slot and its row issues
       from there once the fills are in. Tiles of new searches are requested
       when the search arrives.
     - * ``test=cache_corners`` (a miss at the head with resident work behind
         it)
       * ``array_util_pct`` of the streaming phase in ``test=workload``
   * - R7
     - With the current-block buffers at the ends of the bank row, the row
       needs 8 x 16.72 + 2 x 33.25 = 200.3 um of macros in a 175 um engine,
       before any pin channel, and buffers below the row ends would cover the
       outer channel feet where the array takes its bank bits.
     - high
     - Both buffers stand below the bank row, under the back-to-back pairs 1-2
       and 5-6, and the four channel feet stay free. The stack is 130.8 um of
       the 155 um height. Bank pins reach the array on M5 over the banks.
     - * engine placement run in ``runs/`` with its picture and congestion map
       * the floorplan check script
   * - R8
     - Between engine columns 2 and 3 a spine with one bus per engine carries
       768 result, 256 pixel, 256 fill, 128 request and 64 command wires. That
       is 1,472 of about 1,822 M4 and M6 tracks (81%) before power and local
       routing.
     - medium
     - Results and requests are merged by AND-OR chains with a register at
       each engine column, which brings the cut to about 830 wires.
     - top global route with no overflow, recorded in ``runs/`` with its
       congestion map
   * - S1
     - Five searches need five different tiles of one four-way set. Each
       allocation evicts a tile that another search has fetched but not yet
       read, so the same tiles are fetched over and over and no row issues.
     - high
     - A lookup pins all of the row's ways until the row retires, and a
       parked row issues straight from its miss slot. A search that finds no
       victim or no free miss slot goes on the wait list until a slot frees or
       a row retires.
     - * ``test=cache_corners``
       * ``test=one_engine`` (evictions while the previous block's rows pin
         their ways)
       * engine pipeline model (``make model``)
   * - S2
     - Software rewrites a reference picture, but the engines still hold tiles
       of the old picture under the same tags, so later searches read stale
       pixels.
     - high
     - The invalidate command (kind 1) drains the cluster and clears every
       valid bit in every engine.
     - * ``test=invalidate``
       * ``test=one_engine`` (refill of the tiles filled last before an
         invalidate)
   * - S3
     - With ``fab_req_ready`` registered before use, the valid flop stays high
       in the cycle after a transfer and the fabric takes the same request
       twice. Eight extra beats then arrive, and every later fill goes to the
       wrong tile.
     - high
     - ``fab_req_ready`` drives a single gate at the D input of the valid flop,
       and the request data loads only while valid is low.
     - * ``test=fabric_ready``
       * fabric port timing of the first placed top in ``runs/``
   * - S4
     - Ready and valid outputs gated by an asynchronously asserted reset can
       fall at any moment, inside the setup window of the neighbour's flops,
       which may then go metastable or see half a transfer.
     - medium
     - Both resets are fully synchronous. Port flops are cleared one cycle
       before the logic behind them and released one cycle after it.
     - ``test=reset_core`` and ``test=reset_ring``, with the check that outputs
       change only at clock edges
   * - S5
     - A core reset arrives after three of a block's eight pixel beats. After
       release the pixel source goes on with beat 3, which is paired with the
       commands of the new block 0, so every later block gets the wrong
       pixels.
     - high
     - The integration notes require the command and pixel sources to restart
       at a block boundary and the result sink to drop partial searches on a
       core reset.
     - ``test=reset_core``
   * - D1
     - Each engine orders its queue by bound alone and holds up to 16 blocks,
       so rows of younger blocks run ahead and the oldest block often finishes
       last. Results leave in block order, the finished searches hold their
       slots until then, and the dispatcher runs out of engines with room. The
       top-level bench stalled at 2.58 million searches per second at 64 units
       against 6.64.
     - high
     - Only searches of an engine's two oldest blocks that still search may be
       inserted into the queue. New searches are still looked up at once, so
       their fills overlap earlier work.
     - ``test=workload``, ``search_rate_mps`` = 3.320 = 8 x 850 / 2,048 at
       32 units, with every array busy in the hit phase
   * - D2
     - A reserved command arrives between the first and second search
       commands of block 3. The dispatcher ended the block there, so block 3
       left with its first search flagged last, and its remaining searches
       became a block of their own that took the next block's pixel beats.
     - high
     - A command of another kind inside a block is dropped at the dispatcher's
       input, as the interface requires. A block ends at its last command or
       at its fourth.
     - ``test=invalidate``
   * - W1
     - All eight engines hold 16 blocks, so the order FIFO holds 128 entries.
       The sink stalls with a block's first beat in the output register, the
       engine frees that block's slot, and the dispatcher sends block 128: a
       129th entry before the first one is popped.
     - high
     - The dispatcher chooses no engine while the order FIFO is full (already
       so in the RTL; the plan now states it).
     - not yet a directed bench case: it needs every engine full and the
       sink stalled
   * - W2
     - The window rule read two ways ("two oldest that still search" against
       "moves on when the oldest finishes"), and a search held outside the
       window seemed to need an event to enter the queue.
     - medium
     - One rule: the oldest searching block and the one after it. Held
       searches stay in the insert set, whose inserts are gated by the window,
       so the window's move is the event.
     - ``test=workload``, ``test=one_engine``
   * - W3
     - Four searches of the window's oldest block park on misses and fill the
       four miss slots, the second block's search finds no slot and waits,
       and later blocks whose tiles all hit stay outside the window: the array
       idles for at least one tile's fill.
     - medium
     - Open. A work-conserving window (serve the oldest ready search outside
       it when none inside can issue) and a miss slot reserved for the window
       would cure it; neither is in this revision. It costs array cycles in
       the streaming phase only.
     - streaming ``array_util_pct`` of ``test=workload`` (61.14%)
   * - W6
     - The search window lets only the searches of two blocks, eight at
       most, into the 16-entry search queue, so entries 8 to 15 and their
       compare logic never hold a search in either revision.
     - low
     - Open. The queue keeps its 16 entries, which the search state's 16
       slots need if the window is ever widened. No input reaches the upper
       half, so its faults are invisible at the ports (a mutant in the id
       compare of entry 10 survives the sign-off's mutation check of
       revision B's top).
     - none possible; the queue's unit bench fills all 16 entries
   * - W4
     - A search that terminates after row 1 already has row 2 in the array
       when its finish arrives, so a third of its array cycles are discarded.
     - medium
     - None in this revision. Discarding rows after the finishing row is what
       keeps results independent of timing; stopping the row early is a
       possible later change.
     - ``test=early_term``
   * - W5
     - With the sink stalled, every engine can show idle while result beats
       of earlier blocks are still in the result path, so an invalidate let
       later commands in before those beats had left, against the interface's
       wording.
     - low
     - The interface now states what the dispatcher waits for: earlier
       searches finished and their last beats handed to the result path.
     - ``test=invalidate``
   * - B1
     - The plan says a beat waits "up to four cycles", which leaves open
       whether a beat can wait five, when the counter restarts, and whether a
       beat that meets a read again after a free cycle defers once more.
     - high
     - A beat loaded at edge *e* is written at the first edge *e+k* (*k* = 1
       to 5) that ends a cycle in which neither of its banks is read, and at
       *e+5* at the latest. The 2-bit counter and the flag clear in reset and
       in every cycle in which the held beat is not deferred, which includes
       every load.
     - revision B bench run with the deferral checks at the engine's fill
       ports (``eco/rev_b_bench.patch``)
   * - B2
     - If ``fill_ready`` were registered it would fall a cycle after the
       conflict, the spine stage would hand over the next beat, and that beat
       would load over the deferred one.
     - high
     - ``fill_ready`` falls in the conflict's own cycle. It was first formed
       combinationally from the held beat, the flag and the array's read
       requests in P1, and now comes from a flip-flop that takes the same
       value a cycle ahead (B12.1 to B12.11). The fill register loads only on
       ``fill_valid`` and ``fill_ready``.
     - revision B bench runs, whose results are checked against the
       reference model; port timing in the revision B engine's sign-off
   * - B3
     - Revision B separates a full fill register, a fill write and a given-up
       read. If the replay, ``stat_array_busy`` and ``ARRAY_BUSY``, or the
       pixel-write slot keyed on the full register, a deferred cycle would
       repeat a read that was made, drop its costs or write pixels over a
       buffer read, and ``fill_done`` could come before beat 7 was written.
     - high (blocking)
     - None of them keys on the register. The replay (P1 hold), P2's valid
       bit that gives ``stat_array_busy`` and ``ARRAY_BUSY``, the row retire
       pulse and the pixel-write slot (P3 empty) all follow ``read_lost``,
       which ``me_bank_arb`` now raises only for a beat written in a conflict,
       and ``fill_done`` follows the edge that writes beat 7. The change stays
       inside ``me_bank_arb`` with its ports unchanged.
     - revision B bench runs, whose results are checked against the reference
       model, with ``ARRAY_BUSY`` and ``array_util_pct`` from
       ``test=workload``
   * - B4
     - The plan did not say what revision B gains under a conflict that
       lasts, as in rows with an odd ``row_y`` at 32 units, where every step
       reads both banks of every beat.
     - medium
     - It saves nothing there. Each beat stays five cycles in the fill
       register and still costs one repeated step. The specification now
       says so.
     - ``array_util_pct`` and ``fill_stall_cycles`` of ``test=workload`` in
       both revisions
   * - B5
     - The plan says the top honours ``fill_ready`` "in the port skid" but
       not how many beats the skid takes while an engine defers, so a third
       beat might seem to arrive with nowhere to go.
     - medium
     - The specification states what the unchanged top does.
       ``fab_fill_ready`` is a register that is high only while the skid will
       be empty, so it falls at the edge that completes the first push, one
       more beat takes the second entry, and the skid never holds more than
       two beats.
     - ``test=fabric_ready`` and the revision B bench runs, whose results are
       checked against the reference model
   * - B6
     - Which ready the spine stage waits for was not stated, so a deferral
       could seem to hold only its own engine's fills.
     - medium
     - The spine stage moves only on the ready of the engine whose
       ``fill_valid`` it raises. A deferral therefore holds every later beat
       in request order, for every engine.
     - revision B bench run (``FILL_STALL`` and the fill latency over all
       beats)
   * - B7
     - The fill bound of five cycles was given "for every beat whose path
       meets no deferral", which does not say whether a beat that is itself
       deferred counts, nor what ``FILL_LATENCY`` bits 15:8 measure.
     - medium
     - The bound covers beats that were neither deferred themselves nor
       waited behind a deferred beat, and ``FILL_LATENCY`` bits 15:8 cover
       exactly those and read 3 on an unloaded path. A beat taken by an engine
       at edge *t* is written at the end of the first cycle from *t* on in
       which that engine's ``fill_ready`` is high, in both revisions.
     - bound check on ``FILL_LATENCY`` bits 15:8 in ``test=workload`` of both
       revisions
   * - B8
     - ``FILL_STALL`` was described loosely, so it could be read as counting
       deferrals, which it does not when no beat waits behind one.
     - medium
     - ``FILL_STALL`` counts the cycles in which the spine stage holds a beat
       whose engine's ``fill_ready`` is low, and reads 0 in revision A.
       Deferrals are counted by the testbench at each engine's
       ``fill_ready``.
     - ``test=workload`` of revision A (``FILL_STALL`` 0), and the revision B
       bench run that counts deferrals at each engine's ``fill_ready``
   * - B9
     - The interface document had revision B's ``ID`` read 0x5EAC0002,
       although ``ID`` lives in the top, which revision B does not change.
     - low
     - ``ID`` reads 0x5EAC0001 in both revisions, and the interface document
       says so. Software cannot tell the revisions apart by this register.
     - the ``ID`` read after reset in every bench run of both revisions
   * - B10
     - A core reset during a deferral must empty the fill register, but a
       flip-flop behind the fill register's clock gate would never see the
       reset, since the gate is closed while ``fill_ready`` is low.
     - high
     - The valid bit, the counter and the flag run on the ungated
       ``core_clk`` with the engine's logic reset. Only tag, beat and data
       sit behind the gate, and the valid bit qualifies them.
     - revision B bench run with a core reset during a deferral
       (``eco/rev_b_bench.patch``)
   * - B11
     - An invalidate must not find a beat in the fill register, and
       ``cfg_invalidate`` must not meet ``fill_done``, or a tile just filled
       would be marked valid after the clear.
     - medium
     - ``stat_idle`` is low while the fill register holds a beat or any way is
       pending, because a beat belongs to a way that stays pending until the
       end of its ``fill_done`` cycle. ``cfg_invalidate`` comes four cycles
       after ``fill_done`` at the earliest. The RTL already does this in both
       revisions.
     - ``test=invalidate`` (an invalidate with fills owed) in both revisions
   * - B12.1
     - After a core reset is released, the registered ``fill_ready`` could rise
       a cycle or two before ``ready_q``, if the new flip-flop took no part of
       ``ready_q``'s reset.
     - medium
     - The port is ``ready_q`` ANDed with the new flip-flop, and both take the
       same synchronous reset, so the port stays low until ``ready_q`` rises.
     - assertion ``ready_follows_rule`` (port equals ``ready_q`` ANDed with the
       inverse of the same-cycle deferral, at every edge once reset has been
       seen) in every revision B bench run; it failed on a look-ahead that
       ignored the next read requests
   * - B12.2
     - A beat loads in the cycle in which the array issues a step that reads
       its banks in the next cycle.
     - checked
     - No change. The look-ahead takes the loading beat's ``fill_tag[6]`` and
       ``fill_beat[0]`` from the ports and the step's read mask from the net
       that loads P1.
     - ``ready_follows_rule`` in the engine bench and the unit bench of the bank
       arbiter, whose random reads load beats under reads every cycle
   * - B12.3
     - A deferral meets the next beat of the same tile, and a beat loads just
       after a write.
     - checked
     - No change. A waiting beat does not load while ``fill_ready`` is low, so
       its inputs play no part in the look-ahead.
     - ``ready_follows_rule`` in every revision B bench run
   * - B12.4
     - At the fourth deferral the read is given up and the step holds in P1.
       Without the hold, the look-ahead would take the next step's requests,
       let the next beat in while the rule defers it, and lose a beat.
     - high
     - ``read_request_next`` repeats the current requests while P1 holds for a
       lost read.
     - assertion ``lookahead_matches`` (the requests that P1 takes equal those
       announced a cycle earlier), which failed in three engine bench runs on a
       look-ahead without the hold term
   * - B12.5
     - If anything but a lost read kept a step in P1, the look-ahead would miss
       it.
     - high
     - Nothing else does: P1 loads whenever it does not hold for a lost read.
     - ``lookahead_matches`` in every revision B bench run
   * - B12.6
     - A core reset in the middle of a deferral.
     - checked
     - No change. The new flip-flop runs on the ungated clock with the logic
       reset, and the release follows B12.1.
     - the unit bench's resets after 0 to 4 deferrals, under
       ``ready_follows_rule``
   * - B12.7
     - The spine's skid full during a deferral, and the invalidate drain.
     - checked
     - No change. The top sees only ``fill_ready``, which keeps its value in
       every cycle.
     - the revision B workload run, whose figures are those of the
       combinational ``fill_ready`` (59.27% utilization, 1,967 stall cycles,
       342 deferrals over 91 beats), and ``test=invalidate``
   * - B12.8
     - After a scan shift the new flip-flop holds a shifted value for a cycle.
     - low
     - No change, since functional use starts from reset. The flip-flop joins
       an existing chain and clock leaf in the ECO.
     - the ECO's chain report, scan shift and the four-state check on the
       revision B netlist
   * - B12.9
     - The new flip-flop's input comes from the fill inputs, which arrive up
       to 750 ps after the clock, through about six gates, and from the array's
       P1 next-state logic.
     - medium
     - Timed in the ECO and in sign-off at every corner.
     - revision B engine sign-off (slack), and the port budgets on the
       revision B cluster
   * - B12.10
     - The change adds a port to ``me_array_path`` and a fourth flip-flop,
       where the specification named ``me_bank_arb`` and three flip-flops.
     - low
     - The specification says so, and the ECO reports added and moved cells
       against the 300 limit.
     - the ECO report and the goals of revision B's engine sign-off
   * - B12.11
     - ``ready_follows_rule`` compares the register with the rule's logic in
       the same RTL, so it cannot show that the rule itself is right.
     - low
     - The rule is checked at the ports by the revision B benches as before,
       against the reference model.
     - every revision B bench run, and the workload figures equal to those of
       the combinational ``fill_ready``
   * - Checked
     - One budget measured the fabric outputs' 376 ps from the clock port on
       the south edge, 370 um away, and found them 100 ps short.
     - none
     - No change. Port budgets count from the mean clock arrival at the port
       registers, so the trunk's delay cancels. What binds is that the port
       registers stay within the clock skew window around that mean.
     - port timing of the first placed top in ``runs/``
