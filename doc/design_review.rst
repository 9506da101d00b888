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
the requirements, the specification and the change description only. G1 to
G10, and the rows headed Checked after them, come from a review of the
specification's section Seacliff-ME 64 by a reviewer who had only the
requirements and the specification and had no part in the section. The fixes are part of the specification, and for revision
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
   * - G1
     - The C to D stage of the 64-unit array probably fails setup once it is
       routed and derated. The Seacliff-ME specification, Array path at 64
       units, gives a 1,088 ps path against 1,176 - 35 - 42 = 1,099 ps, which
       is where the +10.9 ps comes from. That sum has no term for the 5% derate
       that the document applies everywhere else (Port budgets divides by
       1.05). If the 1,088 ps is underated, the derated path is 1,088 x 1.05 =
       1,142 ps. The stage is then 43 ps short at placement, and about 76 ps
       short after the 32.7 ps that routing cost the 32-unit engine. The
       section also says that this stage's logic does not change with the
       width, yet its slack fell from above +85 ps to +10.9 ps. The loss is
       therefore in placement and wire, and routing adds to it, so the 32-unit
       routing loss does not bound it. The miss would cover the paths of all
       64 units, not a few paths that repair can pick off.
     - high
     - No RTL change. The flow times the trial placement with the constraints'
       5% derates, so the +10.9 ps is derated. The routed 64-unit engine has
       +46.0 ps of setup at sign-off (SS, 5% derates, propagated clocks), so
       routing did not cost this stage what it cost the 32-unit engine. The
       single subtraction stays the fallback.
     - 64-unit engine sign-off, slack at SS and FF (run record *Seacliff-ME 64,
       first full pass*)
   * - G2
     - The early clock's setup cost and its hold gain are taken at different
       corners. The Fabric input budget table in the Seacliff-ME
       specification, Fabric port stage, charges the advance as 65 ps at the
       slow corner (28.1 + 145 - 65 - 1 = +107 ps). It also counts the same
       65 ps as the hold that five delay cells give, and that is a fast-corner
       figure (5 x 14 ps x 0.95 = 66.5 ps). A clock branch is built from the
       same kit's buffers, and it shrinks with the corner in the same way. In
       the kit's RVT Liberty at light load, BUFx4 takes 35.2 ps at SS and
       19.5 ps at FF, and BUFx12f takes 22.8 ps and 13.3 ps, a ratio of 0.55
       to 0.58. An advance of 65 ps at SS is therefore only 36 to 38 ps at FF,
       about 28 ps less than the five cells give today. Hold repair would then
       put two or three cells back on each of the 257 inputs. If the advance
       is sized to give 65 ps at FF instead, it is about 65 / 0.565 = 115 ps
       at SS, and the setup slack is about 28.1 + 145 - 115 - 1 = +57 ps, not
       +107 ps.
     - medium
     - Accepted. The specification, Fabric port stage, sizes the advance at the
       fast corner (65 ps at FF, about 115 ps at SS) and gives setup as about
       +57 ps. The first 64-unit top keeps today's stage and its delay cells.
     - 64-unit top sign-off, slack at SS and FF, with the fabric paths among the
       five worst of each
   * - G3
     - The early clock breaks the port budget rule of the fabric group. The
       Seacliff-ME specification, Port budgets, counts every budget from the
       mean clock arrival at the group's port registers. It also requires the
       group's registers to stay within the clock skew window around that
       mean, and sign-off checks skew at port registers. The fabric group has
       324 port registers (257 fill captures, ``fab_fill_ready``,
       ``fab_req_valid``, 64 request data bits and the ``fab_req_ready``
       capture). Moving 257 of them 65 ps early spreads the group by at least
       65 ps plus the tree's own skew. That fails the window unless the window
       is wider than 65 ps, and the document gives no figure for it. If
       sign-off instead takes the mean over the group, the mean moves about
       257 / 324 x 65 = 52 ps early. The request and ready outputs then
       launch 52 ps late against it and lose that much of their 358 ps. The
       fabric's 765 ps is then also counted from a reference that is no longer
       the core mean that the section's own arithmetic uses.
     - high
     - Accepted. The plan is not built in the first pass. The specification
       now says that the early branch splits the fabric budget group and
       needs the fabric's reference for its 765 ps agreed first.
     - 64-unit top sign-off, clocks (port registers within the window) and
       port budgets
   * - G4
     - The throughput margin is smaller than the section claims, and the
       measurement does not show a sustained rate. The Seacliff-ME
       specification, Throughput at 64 units, takes a margin of 0.6% from a
       trial run at exactly 1,024 cycles per search. At 64 units every step
       reads both current-block buffers, and a pixel write needs a cycle with
       no buffer read (Current-block buffers). So in a hit phase with every
       array busy and no fills, each block costs four stall cycles. A
       sustained hit phase with one reference per block takes 1,024 + 4 =
       1,028 cycles, which gives 8 x 850 MHz / 1,028 = 6.615 million searches
       per second, a margin of 0.2%. The section's own budget of 1,030 cycles
       leaves 0.03%. The trial's zero cost would follow if its pixels had been
       written ahead into the 16 block slots during idle streaming cycles,
       which lasts for at most 16 blocks per engine. The 32-unit figure shows
       the same pattern, since 2,052 cycles would give 3.314 million against
       the measured 3.320.
     - medium
     - Confirmed by measurement. The workload's hit phase now feeds
       one-reference blocks until all 128 block slots are taken and takes
       the rate over four searches of each engine after that. It measured
       1,027.8 cycles per search and 6.616 M/s at 64 units (0.24% over the
       goal) and 2,051.7 cycles and 3.314 M/s at 32 units (0.42%). Both goals
       hold, and the specification, Throughput at 64 units, gives the figures.
     - cluster bench workload at both widths (``search_rate_mps``,
       ``hit_cycles_per_search``), recorded by the sign-off runs of the tops
       (run record *Seacliff-ME 64: revision B by ECO*)

   * - G5
     - The routability argument for the 64-unit engine rests on a wrong
       premise. The Seacliff-ME specification, Array path at 64 units, says
       that the taller engine gives the 22% more wire room. The 64-unit engine
       is only 1.35 um taller (165.51 against 164.16 um). Its core area grows
       7.8% (185.76 x 163.35 = 30,344 against 173.772 x 162.0 = 28,151 square
       micrometres), so wire per core area rises 13.5% (20.9 against 18.4 um
       per square micrometre), and the die area above capacity grows from 5.3%
       to 6.3%. The tightest spot has also moved. Taking the coordinates in the
       engine's own frame with the bank row along the far edge, (59, 68) at 32
       units lies 10 um below the bank row (which starts at y = 78) at the
       east end of buffer 0. At 64 units, (53, 93) lies 13.7 um inside the
       bank row (which starts at y = 79.35), over bank 2. That is the M5 path
       from the bank pins to the array, which the plan relies on. From the
       kit's LEF, each channel foot already takes 536 bank signals (268 pins a
       bank) at both widths, and the foot that a buffer faces takes another
       521.
     - medium
     - No change. The routed 64-unit engine has no overflow after global
       route and no DRC marker after detailed route (sign-off drc and
       routing pass). The tightest spot of the trial global route moved with
       the wider channels and stays at 119%.
     - 64-unit engine sign-off, routing and drc
   * - G6
     - The derivative has no revision B, and one built the same way would be
       fill-limited. The Seacliff-ME requirements deliver both revisions while
       the customer decides on the ECO. The Seacliff-ME 64 section builds
       revision A only and gives no reason. At 64 units every step reads all
       eight banks, so every fill beat meets a lasting conflict while the array
       computes. Revision B shows that such a beat costs five cycles and still
       one repeated step. A deferral also holds the fills of every engine
       behind it. The cluster's fill rate would therefore fall to 1,024 / 5 =
       205 beats per 1,024 cycles against the 8 x 36 = 288 beats that the
       streaming phase needs, which is 71% and matches the section's 70%. A
       customer who approves the ECO would have no 64-unit cluster that
       carries it.
     - medium
     - Accepted, and revision B is now built at 64 units by the same ECO
       (142 cells added or moved). The sustained workload measured the cost.
       In streaming, revision B keeps 70% of revision A's search rate (5.522
       against 7.848 M/s), with array utilization 30.23% against 42.44% and
       3,443 fill-stall cycles. Its fills reach 296.5 beats per 1,024 cycles,
       more than the estimated 205, but revision A's streaming takes 421.4, more
       than the assumed 288. The search rate on hits is unchanged (6.614
       against 6.616 M/s). The specification, Revision B at 64 units, the
       interface, the integration notes and the README give the cost.
     - cluster bench workload of both revisions at 64 units; the ECO's
       sign-off runs (run record *Seacliff-ME 64: revision B by ECO*)

   * - G7
     - The IR drop figures leave out a factor that the section computes
       itself. The Seacliff-ME specification, Power and IR drop, computes a
       4.0% rise in current density and then drops it. By the section's own
       rule the top reads 1.16 x (50.88 / 49.53)^2 x 1.040 = 1.27% on VDD and
       1.23 x 1.055 x 1.040 = 1.35% on VSS, not 1.2% and 1.3%. For the
       alternative with 10 um channels, the same rule gives 1.16 x (62.22 /
       49.53)^2 x 1.047 = 1.92% and 2.03%, not 1.7% and 1.8%. The density
       factor there uses 494 mW on 753.84 x 424.44 um, and the VSS figure is
       over the top's 2%. The engine figure also starts from 0.52% and 0.62%,
       while Power gives 0.91% and 0.86% for the engine's fifth run, and
       0.91 x 1.12 = 1.02% would exceed the engine's 1%.
     - low
     - Accepted. The specification carries the density factor (about 1.3%
       and 1.4%) and names the engine run that the scaling starts from. The
       13 um channels are kept.
     - static drop checks (ir) of the 64-unit engine and top, and the own IR
       split check
   * - G8
     - The fallback bump array at 70 um does not give the spacing it claims.
       In the Seacliff-ME specification, Power and IR drop, the fallback puts
       bump sites at 70 um in six rows and ten columns of each net, and says
       that no point is further than 49.5 um from a site of its net. Ten
       columns at 70 um span 630 um, which leaves (802.224 - 630) / 2 = 86.1 um
       at the east and west edges. A point on the edge midway between two rows
       is then sqrt(86.1^2 + 35^2) = 93 um from its nearest site. The 49.5 um
       (70 / sqrt 2) holds only in the interior. With eleven columns the same
       point is still 62 um away.
     - low
     - Accepted. The fallback now has twelve columns at 70 um.
     - 64-unit top static drop check, if the fallback is used
   * - G9
     - Three figures in the section do not follow from the new floorplan. A
       reference line joins banks q and 4+q across four banks and two
       channels, which is 4 x 16.72 + 2 x 13 = 92.9 um and not 99 um. The
       fence coordinates in Floorplan (x 353.8 to 399.6 um) are centred on the
       32-unit die (753.84 / 2 = 376.9 um). The 64-unit middle channel spans
       396.1 to 406.1 um, so a fence kept at those coordinates would sit
       almost entirely over ``u_engine1``. The Fabric port stage gives the
       next hop as 212 um, while Fill path at 64 units gives 10 + 166 + 25 =
       201 um.
     - low
     - Accepted. The line spans 92.9 um, and the hop is 201 um in both places.
       The fence is derived from the die width by the floorplan, which put it
       at 378.432 to 423.792 um on the first 64-unit top.
     - own top floorplan check on the 64-unit top (fence over the middle
       channel)
   * - G10
     - The section says two different things about the engine port budgets. It
       says that the budgets are those of the 32-unit cluster, and also that
       they are measured again on the 64-unit cluster. If ``make
       port-budgets`` regenerates them by its rule (worst figure plus 10% or
       30 ps), the 24 um of extra spine adds about 12 ps (at 50 ps per 100 um)
       to the measured figure. For the asg group, if its 730 ps came from the
       10% rule, the measured figure becomes 663.6 + 12 = 675.6 ps and the
       budget 743 ps. The engine's inside time then falls from 391 to
       (1,176 - 743 - 35) / 1.05 = 379 ps after the engine abstract has been
       signed off. That is the group whose path (``asg_cmd_valid``, fan-out
       84) was the 64-unit engine's worst at synthesis.
     - low
     - Accepted. The 32-unit budgets stay fixed for the derivative, and the
       measurement on the 64-unit cluster only shows whether the top meets
       them.
     - own port budgets check on the 64-unit cluster
   * - Checked
     - The engine outline arithmetic holds. The core width is 8 x 16.72 +
       4 x 13 = 185.76 um (3,440 sites of 0.054 um). The core height is
       (14,484.2 + 8,715.0 / 0.55) / 185.76 = 163.27 um, which rounds up to
       605 rows of 0.27 um, or 163.35 um. The free core is 30,344 - 14,484 =
       15,860 square micrometres, so 8,715 / 15,860 = 55.0% after routing.
       The 10 um alternative gives 647 rows and 175.93 x 176.85 um, as the
       section states.
     - none
     - No change needed.
     - Engine utilization check on the first 64-unit layout.
   * - Checked
     - The top outline holds. 4 x 187.92 + 3 x 9.936 = 781.49 um, plus
       10.37 um at each side, is 802.224 um, or 1,857 steps of 0.432 um. The
       height is 2 x 10.26 + 50.22 + 2 x 165.51 = 401.76 um (1,488 rows), and
       the aspect is 802.224 / 401.76 = 2.00. The channels of 9.936 um are
       under the 10 um limit. The area of 322,302 square micrometres is 0.7%
       above the 10 um alternative's 753.84 x 424.44 = 319,960.
     - none
     - No change needed.
     - Floorplan check in CI on the 64-unit top.
   * - Checked
     - The engine's pins fit its pin edge. The Engine ports table lists 816
       signal and clock pins. The 185.76 um spine edge offers 3,870 M5 tracks
       (0.048 um pitch) and 5,160 M3 tracks (0.036 um), so the pins use about
       21% of M5 alone.
     - none
     - No change needed.
     - Engine abstract pin check in the first full pass.
   * - Checked
     - The spine tracks do not change. The cut between columns 2 and 3 keeps
       its 837 wires, because the top's RTL is the same and the merged chains
       still carry one result bus and one request bus. 50 / 0.048 + 50 / 0.064
       = 1,822 M4 and M6 tracks, so the cut uses 46%. A longer spine adds
       length, not wires at the cut. The fabric buses still need 330 x 0.064 =
       21.1 um of M7 over ``u_engine1`` and ``u_engine2``, which route only up
       to M6.
     - none
     - No change needed.
     - Global route overflow of the 64-unit top.
   * - Checked
     - The bank and buffer wires into register A fit at the new width. From
       the kit's LEF, a 256x128 bank has 268 signal pins on M4 along one 84 um
       edge. A facing pair therefore puts 536 signals into its channel. The
       channel and the two banks offer (13 + 2 x 16.72) / 0.048 = 967 M5
       tracks at 13 um, which is 55% used, against 904 tracks and 59% at
       10 um. The 1,024 plus 512 bits into register A are the same wires at
       both widths. How many of those M5 tracks the macro grid's straps take
       is not given in the document.
     - none
     - No change needed. See G5 for the logic that now sits at the feet.
     - Routed 64-unit engine, DRC count.
   * - Checked
     - The fill path keeps its timing and its bound. The port stage to the
       spine stage is 201 um, and the spine stage to the outer engines is
       302 + 25 + 80 = 407 um, about 204 ps at 50 ps per 100 um, against
       (1,176 - 35) / 1.05 = 1,087 ps. The 302 um lands at the middle of
       engine 3 (401.1 + 302 = 703.1 um, and engine 3 spans 603.9 to
       791.9 um). The registers are unchanged, so beats are still written
       three edges after the port, inside the bound of five. Fill demand is
       8 x 36 = 288 beats per 1,024 cycles, 28% of the channel.
     - none
     - No change needed.
     - Cluster bench workload at 64 units (``fill_latency_max``).
   * - Checked
     - The clock tree estimate holds. From the root at (401.1, 0) to the
       middle of ``u_engine0``'s spine edge at (104.3, 226.0) is
       296.8 + 226.0 = 522.8 um, against 278.6 + 224.6 = 503.3 um at 32
       units. That is 19.5 um more (the section says 18 um), or about 10 ps.
       The mean of about 528 ps and a variation share of 53 ps follow, and the
       growth is 15 / 513.6 = 2.9%.
     - none
     - No change needed.
     - Top clock tree report on the 64-unit top.
   * - Checked
     - The top side of the engine ports holds at the new width. The extra
       24 um to the outer engines is about 12 ps. The budget rule leaves at
       least 30 ps over the measured figure in every group, so the top still
       meets the unchanged budgets, and hold at FF only gains from the longer
       wires. The 73.4 ps that the section quotes comes from a generated table
       that is not in the document, and it could not be checked.
     - none
     - No change needed.
     - Port budget measurement on the 64-unit cluster.
   * - Checked
     - The other paths that the early clock touches hold. The hop from the
       capture registers to the skid and spine stage loses the advance in hold
       (36 to 38 ps at FF), but it runs 201 um. That is about 55 ps of wire at
       FF (0.5 ps per um at SS times 0.55), plus clock to output. The exit of
       the scan run, from an early register to one on the mean, loses the same
       hold on one short path, and two or three hold cells cover it. The
       request outputs stay on the mean, so their hold is unchanged.
     - none
     - No change needed beyond G2 and G3.
     - Top sign-off hold at FF in both modes.
   * - Checked
     - The array pipeline widths and spacing are consistent. Register B is
       4 lines x 19 pixels x 8 bits = 608 bits, C is 4 x 16 x 8 x 2 = 1,024,
       D is 32 pair sums x 9 bits = 288, E is 4 x 14 = 56, and F is 9 x 16 =
       144. The 17 operands of the D to E stage need ceil(log2 17) = 5 adder
       levels against ceil(log2 9) = 4, which is one level more and fits the
       30.7 ps loss. Costs every four cycles meet ``me_best``'s minimum of
       three.
     - none
     - No change needed.
     - Engine bench at 64 units, with the spacing assertion.
   * - Checked
     - The power estimate and the engine's IR drop hold. 41.1 x 8,793 / 7,629
       = 47.4 mW, plus 13.4 mW of macros, is 60.8 mW per engine, and
       8 x 60.8 + 7.5 = 494 mW for the cluster. The engine drop of
       0.62 x 1.12 = 0.69% is inside its 1%. The requirements fix the macro
       power for the IR target, so reading every bank every cycle does not
       enter the check. The bump formula at 75 um gives 2.1 x 1.6 x 75^2 /
       (2 pi) x (ln 15 - 1.07) x 1.08 = 5.3 mV, as stated.
     - none
     - No change needed. Note that the cluster's real power is higher than
       494 mW.
     - Engine static IR drop check and the 64-unit power run.
   * - Checked
     - The cell counts are consistent with the ceiling. 41,148 / 52,000 = 79%.
       The routed estimate of 47,181 x 46,027 / 39,326 = 55,221 cells agrees
       with the section's 55,200, and the ceiling counts synthesized cells.
     - none
     - No change needed.
     - Synthesis report of the 64-unit engine.
