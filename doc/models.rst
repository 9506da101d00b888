Seacliff-ME protocol models
===========================

The tile cache of an engine is kept by a small protocol. A lookup pins the ways
that a candidate row needs, a miss allocates a way and sends a tile request
through the refill arbiter, and the fabric answers in request order with no
transaction ID, so the outstanding-request FIFO alone decides where a fill
goes. Two Murphi models check this protocol before the cache RTL is written.
The refill model follows the messages between engines, arbiter and fabric. The
pipeline model follows one engine cycle by cycle, from the tag lookup to the
bank reads, against the fill writes.

``make model`` runs both with ``model/murphi/run.sh``. The script translates
each model with rumur (Debian package ``rumur``), compiles the checker with
``cc -O2 -mcx16 -pthread`` and runs it with four threads and a limit of five
minutes. It fails on any error, deadlock, unreached cover or time-out. The run
is not part of CI.

Refill model
------------

``model/murphi/refill.m`` holds two engines with one set of two ways each. Each
way is invalid, pending or valid, and has a tag, a pin count and its bank data.
A search looks up one tile at a time. On a hit it pins the way and its row is
in flight until it retires. On a pending hit it takes a miss slot and pins the
way. On a miss it allocates a way that is neither pinned nor pending and parks
on a miss slot. Without a free slot or a victim it goes on the wait list,
holding nothing. A parked row is issued from its slot once its way is valid.
Every slot release and every row retire sends the waiting searches back to be
looked up again.

The arbiter grants a pending way that has not been requested yet, pushes the
engine and way into the outstanding-request FIFO and loads the request
register, from which the fabric takes it. The fabric answers the oldest request
with its beats, and the head of the FIFO says where each beat goes. Requests
in the fabric carry the engine and way as fields that only the model sees, so
that the route can be compared with the request that caused the beat.

A core reset can come in any state. It clears the engines, the arbiter, the
request register and the fabric stop together, as the integration notes
require. The invalidate command clears the valid bits of an engine that holds
no search.

.. list-table:: Sizes of the refill model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - engines
     - 2
     - 8
   * - searches per engine
     - 3
     - 16
   * - miss slots per engine
     - 2
     - 4
   * - sets, ways per set
     - 1, 2
     - 32, 4
   * - tiles that map to the set
     - 3
     - any
   * - beats per tile
     - 2
     - 8
   * - outstanding-request FIFO
     - 3
     - 32
   * - requests held by the fabric
     - 2
     - any

Three searches on two ways and two slots is the smallest size at which a search
can wait both for a victim and for a slot, and three tiles make the set thrash.
The arbiter may grant the engines in any order, which covers every setting of
the weights.

Pipeline model
--------------

``model/murphi/pipeline.m`` is one engine with one tag word of two ways, three
searches and two miss slots. One firing of its rule is one ``core_clk`` cycle,
and every stage reads the registers as they were at the start of the cycle.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Work in its cycle
   * - lookup
     - A queued search is dequeued and the tag word is read. This is allowed
       only while no tag write holds the port and the row register will be free
       at the end of the cycle.
   * - decision
     - The word read in the previous cycle, or the word in the write stage if
       there is one, is compared with the tile. A valid way issues the row into
       the row register and the search goes back into the queue. A pending way
       parks the search on a free miss slot. A miss with a free slot and a way
       that is neither pinned nor pending allocates that way, marks it pending
       and queues its fill. Otherwise the search goes on the wait list. Every
       outcome but the wait list pins the way.
   * - tag write
     - The allocated word, the new tag merged into the decision's word, is
       written. The write register is also the one-entry bypass.
   * - miss slots
     - A slot whose way is valid issues its row into the row register when the
       decision stage does not issue one in the same cycle, and frees itself.
   * - row register
     - The row moves into the array path when that is empty or retires its row
       in the same cycle.
   * - array path
     - The row reads the banks twice and retires after the second read, which
       unpins its way. A fill beat takes the banks, and the read of that cycle
       is repeated in the next.
   * - fill
     - Beats of the oldest allocation arrive in any cycle. The last beat sets
       valid and clears pending at the edge at which it is written.

A lookup may start in any cycle that allows one, so the model covers the
specification's one lookup at a time as well as a lookup that reads while the
previous one decides, which is how two allocations reach one word back to back.
The queue order, the tile that a row needs, the victim among the eligible ways
and the fill timing are free choices in every cycle.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Refill model
     - Pipeline model
   * - ownership
     - a fill beat goes only to a pending, requested way with its tile
     - a fill beat goes only to a pending way with its tile
   * - data
     - a row issues and retires only on a valid way whose tag and every beat of
       data are its tile
     - every bank read finds a valid way with the row's tag and the tile's data
   * - order
     - the route of every beat is the engine and way of its request, and no
       beat arrives with nothing outstanding
     - fills arrive in allocation order by construction
   * - tag word
     - not modelled
     - the decision sees the current tag of every valid or pending way, and no
       write drops one
   * - pins
     - every pin count equals the rows that hold the way, and no count goes
       below zero
     - the same, counting slots, row register and array row
   * - uniqueness
     - a tile is in one way of an engine at most
     - the same
   * - deadlock
     - no state without a move, and every waiting search has a slot release or
       a row retire ahead of it
     - the same
   * - liveness
     - from every state after the reset a state is reachable in which no search
       is parked or waiting, and one with no fill owed
     - from every state each search can reach a row issue

Each model also has cover properties for the cases it exists for, such as two
allocations to one word through the bypass, an allocation decided in the cycle
of the other way's last fill beat, both kinds of wait, and two engines owed one
tile. A cover that is never reached fails the run.

The liveness checks show that no state is stuck for good. They do not show
fairness, because the checker only asks whether a good state can be reached.
An engine whose weight is 0 can be starved by design, and the arbiter's unit
bench covers the round robin.

Results
-------

Both models pass at the sizes above. Times are on four threads of the project
machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Symmetry reduction
   * - refill
     - 567,876
     - 4,124,904
     - 38 s
     - heuristic
   * - pipeline
     - 46,522
     - 3,456,252
     - 62 s
     - off

The pipeline model runs without symmetry reduction, because its liveness
property is stated per search and the checker does not carry such a property
through the permutation of a reduced state. The refill model states its
liveness for the whole cluster, so it keeps the reduction.

What the models leave out
-------------------------

A row needs up to six tiles, always in six different sets, and its lookup
allocates either all its missing tiles or none. The models give a row one tile
and an engine one set, because more sets would only repeat the same protocol.
For the same reason the pipeline model has one tag word, so its bypass never
has to compare a set number.

The refill model makes each lookup one step. Its timing inside the engine is
the pipeline model's subject. The refill model has one core reset per run, and
since the state after it is the start state, liveness is checked from there.
The pipeline model has no reset and no invalidate.

Neither model has the search queue's bounds, the search state, finished
searches, the lookup of a new search on arrival, pixel writes, the ring or
the fill route's stages and skid, which keep the order of the beats. The fill
always wins the banks, as in revision A. The deferral of revision B holds the
fill path in order and changes only timing, which the bank arbiter's unit bench
covers.

Decisions for the specification
-------------------------------

The specification leaves the following points open, and the models settle them.

#. A parked row must see every fill that completes after its tag compare,
   including one in the cycle in which it parks. In the model the slot
   compares its way's valid bit in every cycle. An implementation that clears a
   wait bit on the ``fill_done`` pulse must apply the pulses of every cycle from
   the compare to the park, or the row waits for a fill that has already come.
#. The decision takes the whole word from the bypass whenever its own read is
   older than a write to that word, for the tag compare as well as for the
   merge. If only the merge uses the bypass, a second search that needs the
   same tile misses the first one's tag and allocates a second way for it.
   When every write of a lookup lands before the next read, as with one lookup
   at a time and its allocations written first, the bypass is never needed.
#. A tag write holds the single port of the tag macro for its cycle, and no
   lookup reads in that cycle. A read there would return the old word, and in
   the next cycle the bypass no longer holds the new one.
#. The decision stage never stalls, because the tag macro does not hold its
   output without a read. A lookup therefore starts only when the row register
   will be free for its hit, and a hit in the decision stage takes the row
   register ahead of a parked row.
#. A search that takes the wait list in the cycle of a release stays on the
   list. This is safe because a search waits only while every way of its set
   is pinned or pending or every miss slot is busy, and one event frees one of
   them at most, so a release is always still ahead. The wait list can therefore be a plain
   register that the release clears and the new search sets.
#. A search that finds its tile pending takes a slot of its own and pins the
   way. Without a free slot it takes the wait list and holds no pin.
#. Any victim that is neither pinned nor pending is safe. The models leave the
   choice free, so the specification's order (an invalid way first, then the
   pseudo-LRU choice) is one of the orders checked.
#. Valid is set and pending cleared at the edge at which the last beat is
   written, so a row can be issued from the next cycle.

Cases for the testbench
-----------------------

Each case below is a counterexample that a model found on a variant of the
design that broke one of the rules above. The testbench must run each of them
against the RTL, in ``test=cache_corners`` unless another test is named.

Two allocations to one word back to back
   Search A misses on set *s* and allocates way 0. Search B reads the same word
   in the cycle in which A decides, before A's word is written, and misses with
   another tile. Without the bypass B writes the word back with way 0's old
   tag. Once A's fill makes way 0 valid, a lookup of the evicted tile hits on
   A's data, and a lookup of A's tile misses (design review finding R4). The
   bench also runs B with A's tile, which must park on way 0 without a second
   request.
Lookup during a tag write
   A third search is ready to read the word in the cycle in which A's
   allocation is written. Its read must wait for the port, and its decision
   must see A's tag.
Park on the last fill beat
   Search B finds tile *T* pending, and *T*'s last beat is written between B's
   tag compare and its park. B must issue its row from the slot. The bench
   moves the last beat across every cycle of the lookup.
Hit while the row register is busy
   The decision stage loads the row register with a hit while a fill beat
   makes the array repeat the last read of its row, so the register cannot
   pass the row on in the next cycle either. A lookup that started in the same
   cycle then hits too, and must not overwrite the register.
Thrash in one set
   More searches need different tiles of one set than it has ways. With pins
   dropped at row issue instead of retire, a later allocation evicts a way that
   a row is still reading (design review finding S1). The bench checks every
   bank read against the reference tile and that every search finishes.
Second search parked without a pin
   Search B parks on a way that A allocated without pinning it. After A's row
   retires the way counts as free while B still needs it, and when B's row
   retires the count goes below zero.
Core reset with fills owed
   A request has been taken by the fabric when the core reset comes. If the
   fabric stop kept it, its beats would arrive with nothing outstanding, or be
   taken as the tile of the first new request (design review finding R5). This
   is ``test=reset_core``.
Invalidate with a row in flight
   An invalidate that clears the valid bits while a row still reads a way
   leaves the row reading an invalid way, which the next allocation may take.
   ``test=invalidate`` sends the command right behind a block whose last row
   is still in the array.
