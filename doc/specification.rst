Seacliff-ME specification
=========================

Seacliff-ME is the motion-estimation search cluster of an HEVC/VVC encoder. For
every 16x16 luma block it runs a full integer search of 256 candidates in each
of one to four reference pictures, and returns for each reference the best cost
and motion vector of the nine HEVC partitions of the block. The cluster is one
top level, ``seacliff_me``, that holds eight copies of the hardened engine
``me_engine`` (``u_engine0`` to ``u_engine7``) and the spine logic that feeds
them. It is built in ASAP7 and runs at 850 MHz. Beat formats, registers and the
behaviour seen at the ports are fixed in the Seacliff-ME interface document, and
this plan follows them.

Operation
---------

A block arrives as one to four search commands on ``cmd_*`` and eight pixel
beats on ``pix_*``. The dispatcher collects the commands of a block, picks an
engine with room for it, and sends it the commands and then the pixel beats
over the spine. The engine number goes into the order FIFO so that results can
later be released in block order.

Inside the engine every command becomes a search in one of 16 search slots. The
first candidate row of a new search is looked up in the tile cache straight
away, so that missing reference tiles are requested while the array is still
busy with older searches. The search then enters the search queue with a
bound of all ones, or, if a tile is missing, waits on a miss slot until its
fills have arrived. The candidate generator takes the search with the least
bound, checks the tiles that its next row touches (up to six), and issues the
row (16 candidates) to the array. With 32 units the array produces the nine
partition costs of one candidate every eight cycles. ``me_best`` keeps the best
cost of each partition, and whenever the 16x16 best falls it lowers the
search's bound in the queue. Among the searches of the engine's two oldest
blocks, the one with the lowest cost so far is served first, because it is the
one most likely to reach its threshold soon.

A search is finished after its sixteenth row, or earlier, after the row in
which its 16x16 best first drops to or below the command's threshold. When all
searches of the oldest block in an engine are finished, ``me_result`` offers
three beats per search, and the collector moves them to ``res_*`` in block
order.

Missing tiles leave the cluster as tile requests on ``fab_req_*`` through the
refill arbiter. The fabric returns eight fill beats per tile in request order,
and the fill route passes each beat to the engine that asked for it, where
``me_bank_arb`` writes it into two of the eight data banks.

As an example, take a search of reference 0 for the block at ``block_x = 10``,
``block_y = 4`` with a zero centre. Its first candidate row (``dy = -8``) has
``row_x = 152`` and ``row_y = 56``. The row spans pixels 152 to 182 in x and rows
56 to 71 in y, which are tiles 9 to 11 in x and 3 to 4 in y. The six tiles fall
into sets 19, 7, 23, 16, 4 and 20, so one lookup never meets the same set twice.
In the row's first array cycle the candidate ``dx = -8`` reads reference rows 56
and 57, which are rows 8 and 9 of tile row 3 and so row phases 0 and 1. Its
pixels 152 to 167 come from tile 9 (parity 1, pixels 8 to 15) and tile 10
(parity 0, pixels 0 to 7), so the banks of phases 0 and 1 are read in both
parities. With 64 units the cycle would read rows 56 to 59 and all eight banks.

Throughput
----------

A search is 256 candidates of 256 pixels each, which is 65,536 absolute
differences. The array width ``ARRAY_UNITS`` sets the search rate, and the
goal scales with it.

.. list-table:: Search rate on cache hits, eight engines at 850 MHz
   :header-rows: 1

   * - ``ARRAY_UNITS``
     - Rows per cycle
     - Cycles per candidate
     - Cycles per search
     - Searches per second
     - Goal
   * - 64
     - 4
     - 4
     - 1,024
     - 6.64 million
     - 6.6 million
   * - 32
     - 2
     - 8
     - 2,048
     - 3.32 million
     - 3.3 million

The 6.6 million figure belongs to 64 units. The engine is built with 32
(``me_pkg``), the width nearest the first plan of 26,000 cells, since the trial
synthesis gave 41,013 cells at 64 units and 34,831 at 32 (run record *Trial
synthesis and array width*). The planned engine size is therefore 34,800
cells, the synthesized count at 32 units, and the locked ceiling of 52,000
cells (twice the first plan) leaves it 1.5 times room. The routed engine adds
the scan enable tree, the clock tree and repair buffers, about 45,000 cells.

At 64 units the goal allows 8 x 850 MHz / 6.6 M = 1,030.3 cycles per search,
which leaves 6.3 cycles per search for everything besides the candidates, and
we budget 6. At 32 units the same share is 12.6 of 2,060.6 cycles, and we
budget 12. Both budgets are averaged over the hit phase of the sustained
workload, which measures the rate once every block slot is taken, so that
pixel writes meet the array's buffer reads. It gives 2,051.7 cycles per
search and ``search_rate_mps`` = 3.314 at 32 units, and 1,027.8 cycles and
6.616 at 64 units, which is the four pixel writes of the table below.

.. list-table:: Overhead per search on cache hits
   :header-rows: 1

   * - Source
     - Cycles
     - Reason
   * - Pixel writes
     - 4 per block
     - The holding register pairs the eight beats into four writes. A block with
       one reference carries all four on one search, which is the worst case.
   * - Row changes
     - 0
     - ``row_ready`` lets a row start straight after the one before it.
   * - Lookup
     - 0
     - A lookup takes about 14 cycles against 128 cycles per row (64 at
       64 units), so it is hidden behind the row in flight.
   * - Result drain
     - 0
     - Results are read from the search state and do not use the array.

Without the holding register a one-reference block at 64 units would cost
eight write cycles, giving 1,032 cycles per search and 6.59 million searches
per second, which misses that width's goal.

The streaming phase of the workload sees real misses, and we can estimate its
fill demand from the window geometry. A search window is 31 pixels wide and 31
rows tall, so it touches at most three tiles each way (nine tiles). With
``RUN_LENGTH = 4`` and a zero centre, the first block of a run needs nine new
tiles per reference and the next three need three each, which is 4.5 tiles or 36
beats per search. At 32 units the cluster then needs about 8 x 36 = 288 fill
beats per 2,048 cycles, a seventh of the fill channel. A step reads four banks
(two row phases of both parities), so in revision A a beat costs its engine at
most one replayed array cycle, under 2% of the array. In revision B a beat
defers four cycles during rows with an odd ``row_y`` and about one cycle
otherwise. Even if every beat deferred four cycles, the channel would carry one
beat per five cycles (410 per 2,048 cycles), which is above the demand, so we do
not expect either revision to be fill-limited at 32 units. At 64 units every
step reads all eight banks, and the same estimate put revision B at about 70% of
revision A's rate. The workload measures these figures at both widths (see
Revision B at 64 units): at 32 units revision B keeps 83% of revision A's
streaming search rate, with 2,244 fill-stall cycles.

Cluster top
-----------

The top contains the dispatcher, the refill arbiter, the fill route, the
collector, the ring node and the configuration registers. Its first synthesis
gave 17,598 cells against the estimate of 14,000, most of them in the pixel
path registers, the fill skid, the order FIFO and the result chain.

Dispatcher
~~~~~~~~~~

``me_dispatch`` holds the commands of the current block in a four-entry buffer
until the command with ``last`` arrives, or the fourth search command if none
has ``last`` set. A command of another kind that arrives inside a block is
dropped at the input, so the buffer only ever holds whole blocks between other
commands. Once the block is complete, the dispatcher knows the number of
references and picks an engine whose ``stat_free_searches`` covers them and
whose ``stat_free_blocks`` is not zero. Blocks go to one engine in runs of
``RUN_LENGTH`` so that neighbouring blocks share reference tiles in one cache.
When the engine in turn has no room, the run ends early and the next engine in
order that has room takes the block. The choice changes only which cache serves
a block, because results are released in block order in any case.

After the commands the dispatcher forwards the block's eight pixel beats to the
same engine and pushes the engine number into the order FIFO. The FIFO has 128
entries, one for every block slot in the cluster. It can still fill before the
engines do, because an engine frees a block slot when the block's last beat
enters its result stage, while the collector pops the entry only after that
beat has left. The dispatcher therefore chooses no engine while the FIFO is
full.

An invalidate command (kind 1) stops the command stream. The dispatcher waits
until every engine shows ``stat_idle``, the outstanding-request FIFO is empty and
the fill route holds no beat. It then pulses ``cfg_invalidate`` to all engines
and dispatches the next block after it. Up to three later commands may
already wait in the buffer behind the invalidate. Reserved kinds are taken
and dropped.

Refill arbiter
~~~~~~~~~~~~~~

``me_refill_arb`` takes tile requests from the engines and puts at most one per
cycle into the request register at the north edge. Engines whose
``stat_array_wait`` is high form a first class, which is served before the rest.
Within a class the arbiter goes round robin and charges every grant against the
engine's credit. A round ends when no engine that has a request has credit
left. Every engine then gets its weight (``WEIGHTS_LO``, ``WEIGHTS_HI``) as new
credit, plus what it left unused for want of requests, with the carried part
capped at one weight. An engine with weight 0 is granted only when no engine
with a nonzero weight has a request; engines of weight 0 are then served round
robin. The credit counters are 9 bits wide.

The request register follows one rule, which is the only use of
``fab_req_ready``::

  valid_next = valid_q ? ~fab_req_ready : load

The data loads only while the valid flop is low. ``fab_req_ready`` thus drives
a single gate in front of the valid flop, which fits the 358 ps that the port
leaves inside the cluster. After every transfer the valid flop is low for one
cycle, so the cluster issues at most one request every two cycles, far more
than the 36 tiles per 2,048 cycles estimated above.

Each granted request also pushes its engine and ``req_tag`` into the
outstanding-request FIFO, which routes the in-order fills. The FIFO has 32
entries (256 beats), which covers a fabric round trip of up to 256 cycles at
the full fill rate, and the arbiter grants nothing while it is full.

Fill route
~~~~~~~~~~

``me_fill_route`` is a valid/ready pipeline of two stages. The port stage's
capture registers sit in the north strip and register ``fab_fill_*`` with no
logic in front of them. Because ``fab_fill_ready`` is itself a register, the
port stage has a two-entry skid that takes the beats still in flight when it
falls. The skid is placed in the spine, not in the north strip, because its
load enable comes late in the cycle from the engines' ``fill_ready`` and must
reach all 512 of its flip-flops. The spine stage sits in the middle of the
spine. It attaches the engine and tag from the head of the
outstanding-request FIFO and the beat number from a three-bit counter, drives
``fill_data`` to all engines and raises ``fill_valid`` of the target engine
only. It moves when that engine's ``fill_ready`` is high, and the FIFO head is
popped after beat 7.

Collector
~~~~~~~~~

``me_collect`` reads the engine of the next block from the order FIFO and asks
that engine for one result beat at a time with ``res_ready``. Results travel
east along the AND-OR result chain, which has a register at each engine column,
into the output register at the east edge. The collector fills in the block
number from its own block count, which matches the dispatcher's because blocks
leave in order. It asks for the next beat once the output register is free
again. This gives a beat every few cycles, well above the 10 million beats per
second that 3.32 million searches need (20 million at 64 units). The order FIFO
is popped after the last beat of the block's last search.

Ring node and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``me_ring_node`` runs on ``ring_clk``. It passes every byte through one
register, so the ring sees one cycle of delay per node, and it decodes packets
whose header names ``ring_node_id``. After byte 5 it starts the access through
the crossing, and it later replaces byte 11 with the status and, for reads,
bytes 12 to 15 with the read data. ``me_config`` on ``core_clk`` holds the
registers and counters of the interface document, decodes the register number
and answers with the read data and a "no such register" flag.

An access normally returns within five ring cycles of byte 5. The request needs
one cycle to leave the node, two or three core cycles (under half a ring cycle)
to cross, one core cycle for the access, and two or three ring cycles for the
acknowledge to come back. Byte 11 is forwarded six cycles after byte 5, so the
node has one or two cycles to spare.

The status byte follows the interface document. The node answers 0x02 without
starting an access when the synchronized core reset is asserted at byte 5. It
answers 0x01 or, when ``me_config`` flags the register, 0x03 if the acknowledge
arrives before byte 11 goes out, and 0x04 otherwise. A late acknowledge still
closes the handshake but no longer changes the answer, so a write that was
answered 0x04 may still take effect.

Engine ports
------------

``me_engine`` has one parameter, ``ARRAY_UNITS``, which takes its value of 32
from ``me_pkg``. The RTL also builds at 64. Every input is
sampled and every output driven on ``core_clk``. ``core_rst_n`` is the top's
registered copy of the synchronized core reset, used synchronously.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, synchronous reset (low)
   * - ``asg_cmd_valid``, ``asg_cmd_ready``
     - in, out
     - 1, 1
     - search command handshake
   * - ``asg_cmd_data``
     - in
     - 64
     - command beat as at the top's port, kind 0
   * - ``asg_pix_valid``, ``asg_pix_ready``
     - in, out
     - 1, 1
     - pixel beat handshake
   * - ``asg_pix_data``
     - in
     - 256
     - pixel beat as at the top's port
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1, 1
     - tile request handshake
   * - ``req_data``
     - out
     - 64
     - tile request as at the top's port
   * - ``req_tag``
     - out
     - 7
     - set (6:2) and way (1:0) that the tile will fill
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - fill beat handshake
   * - ``fill_tag``
     - in
     - 7
     - the request's ``req_tag``
   * - ``fill_beat``
     - in
     - 3
     - beat number within the tile, 0 to 7
   * - ``fill_data``
     - in
     - 256
     - fill beat as at the top's port
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``res_data``
     - out
     - 128
     - result beat as at the top's port, with the block number bits 0
   * - ``cfg_invalidate``
     - in
     - 1
     - one-cycle pulse, given only while ``stat_idle`` is high: clear every
       valid bit of the tile cache
   * - ``stat_idle``
     - out
     - 1
     - no search held, no miss outstanding and no fill owed
   * - ``stat_array_wait``
     - out
     - 1
     - the array is idle and some search waits for a tile
   * - ``stat_array_busy``
     - out
     - 1
     - the array computed in this cycle
   * - ``stat_free_searches``
     - out
     - 5
     - free search slots, 0 to 16
   * - ``stat_free_blocks``
     - out
     - 5
     - free block slots, 0 to 16
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan: two chains, stitched in the layout

The dispatcher sends a block to one engine as its search commands (the last
with ``last`` set) followed by its eight pixel beats. It picks an engine whose
``stat_free_searches`` covers the block's references and whose
``stat_free_blocks`` is not 0. Since the status is registered, an engine may
still hold ``asg_cmd_ready`` low for a few cycles, and the dispatcher waits.
Outputs are registered or depend only on registers, and no engine output
depends combinationally on an engine input.

Fills arrive for an engine in the order of its requests, eight beats a tile.
In revision A ``fill_ready`` is low only in reset. An engine returns its results
block by block in the order in which it received the blocks, searches in
command order, three beats per search.

The engine does not rely on the dispatcher's order. Any source that keeps the
rules of the first table below must be served, and the engine keeps those of
the second at its ports. The engine's own testbench drives it over these rules
and checks each guarantee.

.. list-table:: Inputs that the engine accepts
   :header-rows: 1

   * - Input
     - Rule
   * - Commands
     - Search commands only (kind 0, bits 10:0 zero), one to four to a block,
       with ``last`` set on the block's last command and on no other.
       Commands may come in consecutive cycles, across block boundaries too,
       or with any gaps, and the last command of a block may come long after
       the block's first search has finished.
   * - Pixel beats
     - Eight to a block, paired with blocks by order. They may be offered
       before the block's first command, between its commands or after its
       last, with any gaps.
   * - Valid and ready
     - A source that raises valid holds it and its data until the transfer.
       ``asg_cmd_valid`` may wait high on a full engine.
   * - ``req_ready``, ``res_ready``
     - Any pattern, long runs low included.
   * - Fills
     - Eight beats a tile in request order, ``fill_beat`` 0 to 7 in turn,
       ``fill_tag`` equal to the request's ``req_tag`` and no beat of another
       tile in between. The first beat may come in the cycle after the request
       transfers, and beats may have any gaps.
   * - ``cfg_invalidate``
     - A one-cycle pulse while ``stat_idle`` is high and every pixel beat of
       the blocks sent has been taken, with no command offered in that cycle.
   * - ``core_rst_n``
     - Low for at least two cycles, at any time. Commands, pixels and owed
       fills are lost, and the sources restart at a block boundary.

.. list-table:: What the engine keeps at its ports
   :header-rows: 1

   * - Output
     - Guarantee
   * - Commands and pixels
     - A command is taken only into a free search slot, and the first command
       of a block only with a free block slot as well. No pixel beat of a
       block is taken before the block's first command.
   * - Requests
     - Bits 63:62 and 39:0 are 0, ``req_tag`` bits 6:2 are the tile's set, and
       no tag is requested again while its fill is owed. Every tile requested
       lies in the window of a search sent since reset (three tile columns and
       three tile rows from the first candidate row).
   * - Caching
     - A tile is requested again only after its way was replaced or the cache
       invalidated. In a set where nothing is pinned or pending, four misses in
       a row take four different ways (three-bit tree pseudo-LRU), so a tile is
       requested again once four other tiles of its set have been filled since
       its last use.
   * - Results
     - The reference model's beats, with the block number 0, in block order
       and searches in command order. No beat of a block's last search leaves
       before the block's last command has been taken, and a beat holds its
       data until it is taken.
   * - ``fill_ready``
     - In revision A, high outside reset from the third cycle after its
       release.
   * - ``stat_free_searches``, ``stat_free_blocks``
     - Never above 16. A search slot is held from its command until the first
       result beat of its search has been taken, a block slot from its first
       command until the first result beat of its last search. Each count is
       at most 16 less the slots held two cycles before, and both read 16 when
       ``stat_idle`` is high and nothing has moved for eight cycles.
   * - ``stat_idle``
     - Low while a search is held, a request waits or a fill is owed. It rises
       within 1,200 cycles once every result beat has been taken and every
       fill given.
   * - ``stat_array_busy``
     - High for ``256 / ARRAY_UNITS`` cycles per candidate of every row
       computed (128 cycles a row at 32 units), discarded rows included. A
       repeated step does not count.
   * - ``stat_array_wait``
     - Never high in a cycle with ``stat_array_busy`` high, and high while
       the array is idle and every search held waits on a fill.
   * - Reset
     - ``asg_cmd_ready``, ``asg_pix_ready``, ``req_valid`` and ``res_valid``
       are low from the first rising edge that samples ``core_rst_n`` low, and
       no output is unknown after it. Outputs change only at rising edges.

Engine units
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
   * - ``me_search_queue``
     - 16 entries of {search, bound}, sorted by bound
   * - ``me_search_state``
     - search and block slots, bests of each search
   * - ``me_cand_gen``
     - dequeue, tile lookup, row issue, parking on misses
   * - ``me_tile_cache``
     - tags (two ``me_sram_32x46``), valid, pending, pins, pseudo-LRU
   * - ``me_best``
     - compare of candidate costs with the search's bests, termination
   * - ``me_result``
     - result beats of the oldest block
   * - ``me_array_path``
     - row sequencing, banks, current-block buffers, array
   * - ``me_bank_arb``
     - fill register and bank arbitration beside the data banks
   * - ``me_cur_buf``
     - pixel holding register and the two ``me_sram_64x256``
   * - ``me_sad_array``
     - alignment shifter, ``ARRAY_UNITS`` absolute-difference units, adder tree,
       accumulators

Search queue
~~~~~~~~~~~~

.. list-table:: ``me_search_queue`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, synchronous reset (low) that empties the queue
   * - ``ins_valid``
     - in
     - 1
     - insert ``op_id`` with ``op_bound``; the id is not in the queue
   * - ``upd_valid``
     - in
     - 1
     - set the bound of ``op_id`` to ``op_bound``; never with ``ins_valid``
   * - ``op_id``, ``op_bound``
     - in
     - 4, 16
     - operand of the insert or update
   * - ``head_valid``, ``head_id``, ``head_bound``
     - out
     - 1, 4, 16
     - the entry with the least bound, the earliest among equals (registered)
   * - ``deq``
     - in
     - 1
     - remove the head at this edge; only with ``head_valid``
   * - ``present``
     - out
     - 16
     - one bit per id: the id is in the queue (registered)

All three operations take effect at one edge. An update of an id that is not in
the queue, or of the head that is dequeued at the same edge, changes nothing.
An updated entry goes behind the entries whose bound equals its new one, as a
new insert would. The queue holds each id at most once, so it never overflows.

Every entry has its own comparator against the operand bound, and the compare
results form a thermometer code that tells each entry whether to hold, shift by
one or take the operand. An update removes the old entry and inserts the new one
in the same shift, so compare and shift across all 16 entries fit in one cycle.

The queue has one operand port, so ``me_cand_gen`` gives it one insert or
update per cycle in this order: the update from ``me_best``, the re-insert after
a row issue, then a new search or a search released from the wait list. An
operation that has to wait is held for the next cycle, and the order affects
only throughput. A re-insert takes its bound from the search state when it is
made, so an update that finds no entry in the queue is not lost.

Search state
~~~~~~~~~~~~

``me_search_state`` has 16 search slots and 16 block slots. A search slot holds
its block slot, reference, centre, next row, threshold, the best cost and
offset of each of the nine partitions, and the flags finished, parked, waiting
and its generation bit. The bound of a search is its best 16x16 cost, all ones
at the start. A block slot holds the block's searches in command order and its
slot in the current-block buffers.

A search slot is released to the dispatcher only when the search is out of the
queue, not parked, not on the wait list, has no row in flight, and its third
result beat has been loaded into ``me_result``'s stage register. The generation
bit flips at each release, and every row carries it, so costs of rows from an
earlier occupant of the slot are discarded.

Candidate generator
~~~~~~~~~~~~~~~~~~~

``me_cand_gen`` makes one lookup at a time, either for the head of the queue
when the array path is ready for another row, or for a new search in the cycles
between. A lookup reads the sets of the six tiles that the search's next row can
touch, one set per cycle, and pins every way that it finds or allocates among
the tiles that the row needs. When the row issues, either at once or later from
a miss slot, the pins of all its ways stay until ``row_retire`` of that row. A
tile therefore cannot be evicted between the lookup and the last bank read that
uses it.

.. list-table:: Outcome of a lookup
   :header-rows: 1

   * - Tiles found
     - Head of the queue
     - New search
   * - All valid
     - The row issues. The search goes back into the queue unless the row was
       its last.
     - Pins are dropped and the search enters the queue.
   * - Some pending or missing, a miss slot free and a victim in every set
       that misses
     - Missing tiles are allocated and requested, and the search parks on one
       of the four miss slots with its row and pins.
     - Same as for the head.
   * - No free miss slot, or a set with no victim
     - Pins of this lookup are dropped and the search sets its bit in the wait
       list.
     - Same as for the head.

A parked search does not return to the queue. Once every way of its row is
valid, the row issues straight from the miss slot, the slot is freed, and the
search goes back into the queue. A way is pending while a miss slot holds it
for a fill that has not completed. A second search whose row needs that tile
finds the tag, parks on a miss slot of its own without a new request, and is
released by the same fill.

The wait list has one bit per search slot. When a miss slot frees or a row
retires, every search on the list goes back into the queue and is looked up
again at its next dequeue. Either event frees a pin or a miss slot, and rows
in flight and parked searches always complete, so the engine cannot deadlock
on pins.

A finished search is dropped when it is next dequeued or released.
``stat_array_wait`` is high while the array is idle and a search is parked or
on the wait list.

Search window
~~~~~~~~~~~~~

The window is the engine's oldest block that still searches and the block
after it in arrival order, whether or not that one has finished. Only searches
of these two blocks may be inserted into the queue. New searches of later
blocks are still looked up at once, so that their tiles are requested early,
and then stay in the insert set, which holds them until their block enters the
window; releases from the wait list go to the same set. A parked row still
issues from its miss slot. The window moves on when every search of its oldest
block is finished.

The window is not work-conserving: when every search of both blocks is parked
or waiting for a miss slot, the array idles even if later blocks would hit.
This costs array cycles in the streaming phase only.

The window also leaves half of the search queue unused. A block holds at most
four searches, so at most eight searches are in the queue at once, and entries
8 to 15 of its 16 never hold a search in either revision. Their compare and
shift logic is reached by no input, and a fault in it cannot be seen at the
ports. The design review lists this as weakness W6, beside W3.

The window is there because the queue orders by bound alone. Without it an
engine spread its rows over every block that it held and often finished its
oldest block last, while results leave in block order and hold their slots
until then. The top-level bench reached only 2.58 million searches per second
at 64 units in that state. With the window, the workload's hit phase keeps
every array busy.

Tile cache
~~~~~~~~~~

``me_tile_cache`` has 32 sets of four ways and holds 128 tiles. Only the tags
sit in SRAM, two ways per 46-bit word: ``me_sram_32x46`` number 0 holds ways 0
and 1, number 1 ways 2 and 3. Valid bits (128 flip-flops), pending bits (from
the miss slots), a pin count per way and three pseudo-LRU bits per set
are all in flip-flops. Reset clears valid, pins and LRU, so no SRAM content can
reach control before it has been written.

The victim of a missing tile is an invalid way if there is one that is neither
pinned nor pending, and otherwise the pseudo-LRU choice among the ways that are
neither pinned nor pending.

The tag macros have no write mask, so an allocation writes the whole word, with
the new tag in its way and the partner way's tag from the lookup's own read.
No bypass is built, because two allocations to one tag word never overlap.
Lookups run one at a time, the six tiles of a row lie in six different sets,
and a lookup's reads start only after the previous lookup's last allocation
write, at least three cycles later. Every read therefore returns the current
word.

Decision 2 of the Seacliff-ME protocol models (section "Decisions for the
specification") takes the whole word from a bypass when a decision's read is
older than a write to that word. This serialization makes that case impossible
here. It would return if a lookup read while the previous one still decided or
wrote, and the bypass would then serve the tag compare as well as the merge.

Row record
~~~~~~~~~~

``me_cand_gen`` gives ``me_array_path`` one candidate row at a time. The row is
held until accepted, and ``row_ready`` is high when the array path can start the
row straight after the rows it holds, so that rows follow with no gap.

.. list-table:: Row record
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``row_valid``, ``row_ready``
     - 1, 1
     - handshake
   * - ``row_search``, ``row_gen``
     - 4, 1
     - search slot and its generation bit
   * - ``row_block``
     - 4
     - block slot of the current pixels
   * - ``row_dy``
     - 4
     - candidate row, ``dy + 8``
   * - ``row_last``
     - 1
     - last row of the search (``dy = +7``)
   * - ``row_x``
     - 14
     - reference x of candidate ``dx = -8``, two's complement
   * - ``row_y``
     - 14
     - reference y of the candidate row, two's complement
   * - ``row_ways``
     - 12
     - way of tile (i, j), bits ``[2(2i+j)+1 : 2(2i+j)]``, for tile column
       ``(row_x >> 4) + i``, i = 0 to 2, and tile row ``(row_y >> 4) + j``,
       j = 0 to 1

The set of a tile is ``{tx[0], tx[2:1], ty[1:0]}``. Bit 4, the column parity,
chooses the bank column, and bank (p, q) holds row phase q of parity p at
address ``{set[3:0], way, row[3:2]}``. A tile's tag is ``{ref, tx[9:3], ty[9:2]}``
(17 bits). Tag word *s* of ``me_sram_32x46`` number 0 holds ways 0 and 1 of set
*s*, and number 1 holds ways 2 and 3.

Only the ways of tiles that the row needs are meaningful. The third tile
column is not needed when ``row_x[3:0]`` < 2, nor the second tile row when
``row_y[3:0]`` = 0, and the ways given for them are arbitrary.

``row_retire`` (a one-cycle pulse from ``me_array_path``) marks the end of the
bank reads of the oldest row in flight, when its tiles may be unpinned.

Array path
~~~~~~~~~~

``me_array_path`` walks a row candidate by candidate, ``dx`` ascending, and
each candidate in 256 / ``ARRAY_UNITS`` steps. With 64 units a step covers four
consecutive reference rows. Those rows have four different row phases, and a
16-pixel candidate spans at most two tile columns of opposite parity, so every
step reads all eight data banks once. The two current-block buffers give the
matching four rows of the block in the same cycle. That makes 1,024 reference
bits and 512 current bits into the array per cycle. With 32 units a step
covers two rows, and reads four banks (two row phases of both parities) and
one current-block buffer.

``me_sad_array`` aligns the 32 reference pixels of each row to the candidate's
x offset, forms the ``ARRAY_UNITS`` absolute differences, and adds them into 4x4 sub-block
sums. Its accumulators build the nine partition costs over the candidate's
steps.

Candidate costs
~~~~~~~~~~~~~~~

``me_array_path`` gives ``me_best`` one candidate's nine costs every
``256 / ARRAY_UNITS`` array cycles, with no handshake.

.. list-table:: Candidate costs
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cost_valid``
     - 1
     - the costs below are new in this cycle
   * - ``cost_search``, ``cost_gen``
     - 4, 1
     - from the row record
   * - ``cost_dx``, ``cost_dy``
     - 4, 4
     - ``dx + 8`` and ``dy + 8``
   * - ``cost_row_end``, ``cost_last_row``
     - 1, 1
     - last candidate of the row; the row is the search's last
   * - ``cost_part``
     - 9 x 16
     - partition costs in the order of the result beats

``me_best`` reads the search's bests in the cycle of ``cost_valid``, compares
and writes them in the next, and raises the finish in the one after. It needs
candidates at least three cycles apart, because a read beside the previous
candidate's write or finish would miss it. They come eight cycles apart at 32
units and four at 64, and ``me_best`` asserts the spacing. ``array_idle`` may
rise in the cycle of the last ``cost_valid``, before ``me_best`` has taken those
costs. It feeds only ``stat_array_wait``, so this affects nothing but the refill
arbiter's classes.

Best costs and termination
~~~~~~~~~~~~~~~~~~~~~~~~~~

``me_best`` compares each of the nine costs with the search's best and takes it
only when it is strictly less, so on a tie the first candidate in row-major
order wins. When the 16x16 best falls it sends an update with the new bound to
the queue. At the end of each row it compares the 16x16 best with the
threshold. After the row in which the best first drops to or below the
threshold, or after the last row, the search is finished. Costs of rows that
were issued after that row are discarded, as are costs whose generation bit
does not match the slot. Results therefore never depend on how far the
pipeline had run ahead.

Results
~~~~~~~

``me_result`` keeps the engine's block slots in arrival order. When every
search of the oldest block is finished, it sends three beats per search in
command order. It builds each vector from the search's centre and the winning
offset, sets ``last`` on the block's last search, and leaves the block number
at 0 for the collector to fill. A beat's partitions are read from the search
state into a stage register ahead of the output register. A search counts as
sent when its third beat is loaded into the stage, and its slot is then
released as soon as the release rule of the search state allows. The block
slot is freed with the last search's third beat.

Fill and pixel writes
~~~~~~~~~~~~~~~~~~~~~

``me_bank_arb`` takes ``fill_*`` straight from the engine's ports into its fill
register and writes beat *b* into banks (p, 2(b mod 2)) and (p, 2(b mod 2)+1) at
address ``{set[3:0], way, b[2:1]}``. ``fill_done`` and ``fill_done_tag`` are
high in the cycle after the edge that writes beat 7 of a tile, and
``me_tile_cache`` marks the way valid and no longer pending at the end of that
cycle. That is one edge later than the protocol models assume, which only
delays the row by a cycle.

``me_cur_buf`` takes ``asg_pix_*`` and writes the block into the slot that
``me_search_state`` names in ``pix_block``. ``pix_block`` and
``pix_block_valid`` stay stable through a block's beats. ``pix_done`` is high
in the cycle after the block's fourth write, no beat is taken while it is high,
and ``pix_block`` moves on at the edge where it is high.

Bank arbitration
~~~~~~~~~~~~~~~~

A fill beat writes two banks, and the array reads all eight in every step at 64
units and four at 32 units, so most fill writes meet an array read. We call a
cycle a conflict when the fill register holds a beat and the step in P1 reads
one of that beat's banks. The two revisions differ only in what the held beat
does then.

.. list-table:: A held beat in one cycle
   :header-rows: 1

   * - Case
     - Revision A
     - Revision B
   * - no conflict
     - written at the next edge
     - written at the next edge
   * - conflict
     - written, and the step's read is given up
     - deferred, while it has deferred fewer than four times, and otherwise
       written, with the step's read given up
   * - ``fill_ready``
     - low only in reset
     - also low in every cycle in which the held beat is deferred

A deferred beat writes nothing, and the array's reads of that cycle go ahead.
Towards the sequencer ``me_bank_arb`` raises ``read_lost`` only when a beat is
written in a conflict. The sequencer then keeps the step in P1 and issues it
again in the next cycle, P2's valid bit stays low, so the cycle counts neither
in ``stat_array_busy`` nor in ``ARRAY_BUSY``, and the hole that this leaves at
the current-block buffers two cycles later can take a pixel write. The row
retire pulse waits for the repeated read as well. ``fill_done`` follows the
edge that actually writes beat 7. No other unit sees the fill register, so
``me_array_path`` and the rest of the engine are the same in both revisions.

The fill register loads through a clock gate on ``fill_valid`` and
``fill_ready``, so it holds a deferred beat, and the next beat cannot load over
it. Its valid bit is a flip-flop on the ungated clock. The bank enables are the
same in both revisions (a held beat's banks and the requested reads). In a
deferred cycle the held beat's bank that is not read therefore makes a read at
the fill address whose data is not used.

Current-block buffers
~~~~~~~~~~~~~~~~~~~~~

Buffer 0 holds rows 4k and 4k+1 and buffer 1 rows 4k+2 and 4k+3 of each of the
16 block slots, at address ``{slot, k}``. Pixel beat 2k therefore belongs in
buffer 0 and beat 2k+1 in buffer 1. An even beat waits in a 256-bit holding
register and is written together with the next odd beat, so a block takes four
write cycles. A write goes into a cycle in which the array does not read the
buffers, which is an idle cycle or the cycle that a fill takes from the banks.
If there is none, the array waits one cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - engines, spine, configuration registers
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - 10 ns
     - ring node

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In ``shift`` mode the
tester drives both clocks at 100 MHz, ``scan_en`` and ``scan_mode`` are held at
1 by case analysis, and only the scan chains are timed. Uncertainty is 35 ps
for setup and 8 ps for hold on every clock in both modes, with a 5% on-chip
variation derate. Timing is signed off at SS (0.63 V, 100 C) for setup and at
FF (0.77 V, 0 C) for hold. The kit gives the three SRAM macros (``fakeram_256x128``,
``fakeram7_64x256``, ``fakeram_32x46``) a single Liberty view, characterized at
the typical corner (0.7 V, 25 C), and every flow and check here reads that view
at SS and at FF alike. The SRAMs' delay arcs are derated by 10% (0.90 early,
1.10 late) in place of 5%; their setup and hold checks keep their typical
values at both corners. Every SS and FF timing figure that includes an SRAM
arc, which covers the slacks of the engine, of the top through the engine's
timing views, of flat timing and of the hand-off Liberty views, is therefore
an estimate that rests on typical-only SRAM views. The two clocks have no timed
path between them. Every
crossing goes through ``me_sync`` or is data held stable under a synchronized
handshake.

Reset scheme
~~~~~~~~~~~~

Both resets are fully synchronous. In ``me_reset_sync`` the assertion and the
release of the port reset both pass through two flip-flops, and every register
uses the result as a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. Two more flip-flops derive the logic reset and the port
reset from the synchronizer output:

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - Released
     - Used by
   * - port reset
     - with the synchronizer output
     - one cycle after the logic reset
     - every flip-flop that drives a ready or valid output port
   * - logic reset
     - one cycle after the synchronizer output
     - one cycle after the synchronizer output
     - all other registers of the domain
   * - engine reset
     - as the logic reset
     - as the logic reset
     - one register per engine, placed at its column, driving its
       ``core_rst_n``

Port flip-flops are thus cleared one cycle before the logic behind them and
released one cycle after it. Outputs change only on clock edges, so a
neighbour never sees a ready or valid change inside its setup window, and no
port can accept a transfer while the logic behind it is in reset. The engines
get their own registered copies so that the reset reaches each engine in one
cycle and all engines leave reset together with the top's logic. In
``scan_mode`` the synchronizer is bypassed and the reset input drives all three
resets, so the tester controls reset directly.

Ring crossing
~~~~~~~~~~~~~

``me_ring_node`` and ``me_config`` exchange accesses by a four-phase
request/acknowledge handshake. The ring side holds the register number, write
flag and write data in registers while its request is high. The core side holds
the read data and the "no such register" flag while its acknowledge is high.
Request and acknowledge each cross through ``me_sync``. The core's logic reset
also crosses into the ring domain through ``me_sync``, and while it is asserted
the ring node answers without starting an access.

After a core reset, ``me_config`` takes a request only after it has seen the
request low, so an access that began before the reset is not made after it.
After a ring reset, the ring node waits for the acknowledge to be low before it
raises a new request.

A request that still has no acknowledge when the status byte has gone out is
withdrawn once it has aged seven ring cycles, so it is high for at most eight.
A core reset too short for the ring node to see would otherwise leave the
request high for ever, because ``me_config`` ignores a request that was
already high when it left reset.

Floorplan
---------

The top is 753.84 x 379.08 um in the first layout, with the engines in two rows
of four on either side of a horizontal spine. Top-row engines are placed R0 and
bottom-row engines MX, so that all engine pins face the spine.

.. list-table:: Top outline, south to north
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - south margin
     - 10.26
     - ring, scan, ``core_clk`` and ``core_rst_n`` ports in the middle
   * - bottom engine row
     - 154.17
     - ``u_engine4`` to ``u_engine7``
   * - spine
     - 50.22
     - command and pixel input stage and dispatcher in the west, refill
       arbiter, fill route, ring node and configuration in the middle, collector
       and result output stage in the east
   * - top engine row
     - 154.17
     - ``u_engine0`` to ``u_engine3``
   * - north strip
     - 10.26
     - fabric capture and request registers in a placement fence 45.8 um wide
       (x 353.8 to 399.6 um), centred on the middle channel

Engines are numbered west to east, ``u_engine0`` to ``u_engine3`` in the top row
and ``u_engine4`` to ``u_engine7`` in the bottom row. The width is 4 x 175.932
um of engines plus three channels of 9.828 um plus about 10.3 um at each side,
which is 753.84 um, and the height adds up to 379.08 um, or 1.99:1. The bands
are rounded up to whole rows, and each column step is rounded down to a grid
common to the sites and the M5 tracks, so no channel is wider than 10 um. Both
sizes follow from the engine outline and change with it.

The fence leaves room for about five hold buffers on every fabric input,
since the inputs arrive early and the repair must delay them. The top row's
middle channel has no rows, so no logic can be placed there. The channel is
only 9.8 um wide between engines that block M1 to M6, and cells in it took the
few tracks that the fabric wires need. Those wires cross the top row on M7
over ``u_engine1`` and ``u_engine2`` instead.

Port budgets
~~~~~~~~~~~~

Each port group's budget gives a share of the cycle to the outside. The inside
keeps the rest, less 35 ps uncertainty, and divided by 1.05 for the derate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside
     - Inside
     - Consequence
   * - ``fab_*``
     - north
     - 765 ps
     - (1,176 - 765 - 35) / 1.05 = 358 ps
     - pure flip-flops at the north edge, no logic before or after
   * - ``cmd_*``, ``pix_*``
     - west
     - 470 ps
     - (1,176 - 470 - 35) / 1.05 = 639 ps
     - one input register stage, ready from a register
   * - ``res_*``
     - east
     - 530 ps
     - (1,176 - 530 - 35) / 1.05 = 582 ps
     - output register at the east edge
   * - ``ring_*``
     - south
     - 4.5 ns (45%)
     - (10,000 - 4,500 - 35) / 1.05 = 5.2 ns
     - no constraint on placement
   * - ``scan_*`` in ``shift``
     - south
     - 4.5 ns (45%)
     - 5.2 ns
     - engine chains run straight to the south ports

358 ps covers a clock-to-output delay and an output buffer, or an input buffer
and a setup time, and nothing more. That is why the fabric ports are pure
flip-flops in the north strip, and why ``fab_req_ready`` may drive only one gate.

Budgets count from the mean clock arrival at the port registers, not from the
clock port. The clock trunk from the south edge to the north strip is about
370 um long, but its delay cancels, because the outside is timed against the
same mean. What must hold instead is that the port registers of a group stay
within the clock skew window around that mean, which the clock tree must meet.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine's constraints give the top a share of the cycle at each engine
port group, counted from the engine's mean clock arrival at its registers.
The first budgets (470 ps for the ``asg_*`` inputs, 200 ps for results and
requests) assumed a register at every engine column. In the placed top the
dispatcher's broadcast and the collector's inputs sit in the middle of the
spine, so the far engines 3 and 7 see up to 700 ps. An abstract signed off
against a budget that the top does not meet says nothing about those ports, so
the budgets now come from the routed cluster.

``make port-budgets`` times the routed cluster flat at SS, with each engine's
own netlist and parasitics, and measures every port group over all eight
engines from that engine's own mean register arrival. Each budget is the worst
measured figure plus 10% or 30 ps, whichever is more. Re-pipelining the spine
instead would add a cycle to the command, pixel and fill paths and change the
architecture, and the engine's inside paths are short enough to take the
larger shares.

.. list-table:: Engine port budgets
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (ps)
     - Inside time (ps)
   * - ``asg_cmd_*``, ``asg_pix_*``, ``req_ready``, ``res_ready``,
       ``cfg_invalidate``
     - input
     - 730
     - 391
   * - ``fill_*``
     - input
     - 750
     - 372
   * - ``core_rst_n``
     - input
     - 250
     - 849
   * - ``req_*``, ``res_*``
     - output
     - 580
     - 534
   * - ``asg_cmd_ready``, ``asg_pix_ready``, ``stat_*``
     - output
     - 710
     - 410
   * - ``fill_ready``
     - output
     - 880
     - 249

The inside time is (1,176 - budget - 35) / 1.05. The top's synthesis and
layout time the engines with a budget model, the engine's slow timing model
with each group's late setup and clock-to-output arcs moved so that the top
sees every port at its budget less 10 ps, from the engine's mean register
arrival (``scripts/budget_model.py``). The top's repair therefore keeps its
paths inside the budgets, however much of its share the engine leaves unused,
and sign-off still times the top with the engine's real models. The measured
figures of the final cluster, with the engine that sets each, are generated by
the same script:

.. include:: port_budgets.rst

Fill path
~~~~~~~~~

A fill beat that transfers at the port at edge n is in the port stage after n,
in the spine stage after n+1 and in the engine's fill register after n+2, and
it is written into the banks at edge n+3. That leaves two edges of margin
against the bound of five cycles.

.. list-table:: Fill path stages
   :header-rows: 1

   * - Hop
     - Route
     - Length
   * - port stage to spine stage
     - down the middle of the top row on M7
     - 10 + 155 + 25 = 190 um
   * - spine stage to fill register
     - along the spine on M4 and M6, then into the engine to the foot of the
       bank row
     - 278 + 25 + 71 = 374 um to the outer engines

We estimate a repeated wire at about 50 ps per 100 um at the slow corner,
from the kit's wire resistance and capacitance. The long hop then takes about
200 ps of wire, and with the register's own delay and setup it stays well
under the 1,087 ps that a cycle leaves after uncertainty and derate. The fill
register is placed at the foot of the bank row, so the last step from it into
the banks is short.

The fabric buses carry about 330 wires (256 fill, 64 request, handshakes),
which need 330 x 0.064 = 21 um of M7 tracks. That is wider than the 10 um
channel, so the buses cross the top-row engines ``u_engine1`` and ``u_engine2``
on M7, which the engines leave free because they route only up to M6.

Spine tracks
~~~~~~~~~~~~

Results and tile requests are merged along the spine by AND-OR chains with a
register at each engine column. The spine then carries one result bus and one
request bus instead of one per engine. The worst cut lies between engine
columns 2 and 3 (counted 0 to 3 from the west). There the command, pixel and
fill buses for column 3 run beside the result chain of the six engines further
west.

.. list-table:: Wires across the cut between columns 2 and 3
   :header-rows: 1

   * - Signals
     - Wires
   * - commands and pixels to column 3
     - 64 + 256 = 320
   * - fill data, tag and beat number
     - 256 + 7 + 3 = 266
   * - request chain from column 3 with its tag
     - 64 + 7 = 71
   * - result chain from columns 0 to 2
     - 128
   * - handshakes and status of the two column-3 engines (about 20 each)
     - 40
   * - result handshakes of the six engines west of the cut
     - 12
   * - total
     - 837

A 50 um spine offers 50 / 0.048 = 1,041 M4 tracks and 50 / 0.064 = 781 M6
tracks, 1,822 in all. The cut takes 46% of them before power and local routing.
Without the merging the same cut would carry 768 result and 128 request wires,
1,472 in all, or 81% of the tracks.

Engine outline
~~~~~~~~~~~~~~

Engine utilization is standard-cell area, tap cells included and fill and
decap cells excluded, over core area less macro area. The target is 55%.

.. list-table:: Macro area per engine (from the macros' LEF)
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um\ :sup:`2`)
   * - ``fakeram_256x128`` (data banks)
     - 16.72 x 84
     - 8
     - 11,235.8
   * - ``fakeram7_64x256`` (current-block buffers)
     - 33.25 x 46.8
     - 2
     - 3,112.2
   * - ``fakeram_32x46`` (tags)
     - 6.08 x 11.2
     - 2
     - 136.2
   * - total
     -
     - 12
     - 14,484.2

The eight banks stand in a row along the engine's far edge as four facing pairs
(MY then R0). The two banks of a pair share a pin channel of 10 um, and
neighbouring pairs stand back to back. The row is 8 x 16.72 + 4 x 10 = 173.76 um
wide, which sets the core width at 173.772 um (whole sites) and, with a margin
of 1.08 um at each side, the engine width at 175.932 um. Bank pins leave on M4
and run to the array on M5 over the banks, since the macros block only M1 to M4.
The alignment shifter and the array sit under the four channel feet.

The two current-block buffers stand below the bank row, under the back-to-back
pairs 1-2 and 5-6, whose 33.4 um matches the buffers' 33.25 um. Their pins face
a channel foot, and all four feet stay free for the array. The macro stack is
84 + 46.8 = 130.8 um tall. The tags, queue, search state and generator fill the
rows between the array and the spine edge, and ``me_bank_arb`` with the fill
register sits at the foot of the bank row.

With the core width fixed, the floorplan derives the core height from the
synthesized cell area *A* (scan flip-flops and taps included, in square
micrometres) at 55%, rounded up to whole rows::

  H = (14,484 + A / 0.55) / 173.772 = 83.4 + A / 95.6   (um)

.. list-table:: Engine outline in the first layout
   :header-rows: 1

   * - Figure
     - Value
   * - standard-cell area *A*
     - 6,544 um\ :sup:`2` of cells with scan flip-flops, plus 55 um\ :sup:`2`
       of taps
   * - core
     - 173.772 x 152.010 um
   * - die
     - 175.932 x 154.170 um
   * - utilization at the floorplan
     - 55.3%
   * - utilization after placement
     - 58.4%
   * - utilization after routing
     - about 61.7%

Placement, the clock tree and repair add about 12% to the cell area, so the
routed engine sits well above the specification's 55%. The project's
utilization check accepts 52 to 58%, which the routed engine misses. This is
open, and the outline of the first layout is kept for the first full pass
because the top's floorplan is built on it.

Sized from the routed area instead, the outline at 55% is as follows. The
routed engine of the fifth whole sign-off run had 7,571 um\ :sup:`2` of cells
by the utilization check's count, 1.147 times its synthesized cells and taps.
The floorplan now multiplies the synthesized area by that growth and sizes the
core for 55% of it, so the estimate at the fixed width was a core of 162.6 um.
The closure layouts are built that way, and their figures are these.

.. list-table:: Outlines at 55% from the routed engine
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Locked goal
   * - ``me_engine``
     - 173.772 x 162.000
     - 175.932 x 164.160 (28,881 um\ :sup:`2`)
     - 29,100 um\ :sup:`2`
   * - ``seacliff_me``
     - as in the first layout, bands grown with the engine rows
     - 753.84 x 399.06 (300,827 um\ :sup:`2`)
     - 302,700 um\ :sup:`2`

The routed engine on that outline holds 7,629 um\ :sup:`2` of cells, 55.8% of
the free core. The top's width does not change, since the bank row fixes the
engine's width. Its height grows by twice the engine's 9.99 um. The top's own
cells (4,685 um\ :sup:`2`) fill under 7% of the area that the engines leave
free, so the engines and channels set the top's outline, and 55% does not bind
there.

The engine's signal pins all sit on its spine edge. Its port budgets are set
in its own constraints (see Engine port budgets).

Power
-----

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layers
   * - engine
     - M1 and M2 rails along the rows, M5 and M6 straps, macro grids joining
       the SRAMs' M4 supply pins to M5, and no supply above M6
   * - top
     - the same rails and straps in the spine and strips, M7, M8 and M9 straps
       over the whole outline, bump sites on M9

The static drop limit of 3% per rail is split into 1% inside the engine and 2%
at the top, because the two drops add. At 0.7 V that is 7 mV and 14 mV.

.. list-table:: Power estimate
   :header-rows: 1

   * - Item
     - Basis
     - Power
   * - engine macros
     - 8 x 1.4 + 2 x 0.9 + 2 x 0.2 mW, taken at SS
     - 13.4 mW
   * - engine logic
     - 26,000 cells at 1 uW each (estimate)
     - 26 mW
   * - engine
     -
     - 39.4 mW
   * - top logic
     - 14,000 cells at 1 uW each (estimate)
     - 14 mW
   * - cluster
     - 8 x 39.4 + 14 mW
     - 329 mW, 470 mA at 0.7 V

The 1 uW per cell is our assumption for 850 MHz with clock gating, and it will
be replaced by the workload's activity once the netlist exists. Over an engine
the current density is 39.4 mW / 0.7 V / (175 x 155 um) = 2.1 uA/um\ :sup:`2`,
and we size the top's grid for that density everywhere. The first synthesis
gave 34,831 cells per engine and 17,598 at the top, which on the same basis
makes 48.2 mW per engine, 403 mW for the cluster and 2.5 uA/um\ :sup:`2`. The
drops below then grow by a fifth, to 0.7 mV on an engine strap and 6.4 mV
between bump sites, which still fit their shares.

The measured drops differ from this estimate in one place. The SRAMs draw
their current through their thin M4 supply pins, and a tag SRAM, only 6.08 um
wide, met a single M5 strap of each net near its edge, so its pins carried the
current about 2.4 um to a via and the engine dropped 1.29%. The tag SRAMs
therefore have a macro grid of their own, with M5 straps 1.08 um apart for
each net and a VDD strap over the macro's middle. The three short rows at
each channel foot, between the banks' halo and the current-block buffers'
halo, cross only one M5 strap of each net and carry a placement blockage. The
engine's fifth whole sign-off run then measured 0.91% on VDD and 0.86% on
VSS, and the top's first run 0.53% and 0.49%.

The top feeds every engine through M7 straps that land on the engine's M6
straps at each crossing. We plan the engine's M6 straps 0.288 um wide every
4.32 um for each net, and the top's M7 straps every 20 um. An M6 strap then
carries the current of its 4.32 um band at most 10 um, which gives 2.1 uA/um\ :sup:`2` x 4.32 um x 1.32 ohm/um x 20\ :sup:`2` / 8
= 0.6 mV. The M5 straps and the rails add well under 0.1 mV, so the engine's
7 mV is left mostly to the macro grids and via stacks.

At the top, M8 and M9 carry no signals, so we give a quarter of each layer to
each net. Taking M7's 0.4 ohm per square for both layers (the kit gives no
figure above M7, so this is an estimate), the crossed straps act as a sheet of
0.4 / 0.25 = 1.6 ohm per square. For bump sites at pitch *p*, each about 10 um
across, the largest drop lies midway between four sites. Taking each site's
cell as a disc of equal area, with J the current density and R the sheet
resistance::

  dV = J R p^2 / (2 pi) x (ln(p / 5 um) - 1.07)

The square cell's corners add about 8% to this. At p = 75 um that is
5.3 mV, and at 100 um it is 11 mV, which would leave too little of the 14 mV
for M7 and the via stacks down to the engines. We therefore place the VDD and
VSS bump sites at 75 um pitch each, interleaved, which puts ten columns and
five rows of each net over the 750 x 380 um outline and leaves 8.7 mV for M7
and the vias.

Test
----

Every engine has two scan chains on ``core_clk``, and they run straight to top
ports. The top has two core chains and one ring chain. No chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flip-flops
   * - ``scan_in[2e]``, ``scan_in[2e+1]`` to the same bits of ``scan_out``
     - ``core_clk``
     - engine *e*, split in two by location
   * - 16, 17
     - ``core_clk``
     - top core registers
   * - 18
     - ``ring_clk``
     - ring node and the ring half of the crossing

Scan flip-flops replace plain flip-flops after the floorplan, and the chains
are stitched by location after a first global placement. Each clock gate
(``me_clock_gate``) has ``scan_en`` on its SE pin and passes the clock during
shift. ``scan_en`` gets its own buffer tree in each engine and at the top.

Special cases
-------------

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset alone clears every engine, the spine, the configuration registers
and the counters, along with the order FIFO and the outstanding-request FIFO.
Searches and owed fills are lost. Fills carry no ID, so the fabric stop's read
channel of this cluster must be reset with ``core_rst_n``. The command and pixel
sources must restart at a block boundary, and the result sink drops a partial
search. The ring node keeps running and answers accesses with the "core in
reset" status until the synchronized core reset has gone.

A ring reset alone clears the ring node and the ring half of the crossing. An
access in flight is lost, and a write may or may not have taken effect. The
core keeps running with its configuration.

Cache invalidation
~~~~~~~~~~~~~~~~~~

An invalidate command drains the cluster as described for the dispatcher.
Since every engine is idle when ``cfg_invalidate`` pulses, no way is pinned or
pending, and clearing the valid bits is all that is needed. Tags and LRU bits
stay as they are and are overwritten by later allocations.

Revision B
~~~~~~~~~~

Revision B changes ``me_bank_arb``, and ``me_array_path`` gains one internal
output for it, the next cycle's read requests. The floorplan, macros, clock
tree and power grid stay as they are, and the change may add or move at most
300 cells per engine. The top does not change, so ``ID`` reads 0x5EAC0001 in both
revisions. The revision B RTL is kept as a patch against revision A in
``eco/``, and ``make revb-sources`` builds the patched sources under
``build/revb``.

A beat that loads into the fill register at edge *e* is written at the first
edge *e+k*, *k* = 1 to 5, that ends a cycle in which the array reads neither of
its banks, and at edge *e+5* at the latest. In each cycle before its write the
beat is deferred. A beat thus defers for at most four cycles, and in the fifth
it is written as in revision A, with the array's read given up and repeated.
Three flip-flops on ``core_clk`` count the deferrals: a 2-bit counter and a
flag that is set by the fourth deferral and stops further ones. Both clear in
reset and in every cycle in which the held beat is not deferred, which
includes every cycle that loads a beat. A fourth flip-flop drives
``fill_ready`` (below). Synthesized with revision A's script and settings, the
engine has 34,669 cells and 10,964 flip-flops, against 34,623 and 10,960.

As an example, take a beat loaded at edge 10 whose banks the array reads in
every cycle:

.. list-table:: A beat under a lasting conflict
   :header-rows: 1

   * - Cycle ending at edge
     - Counter, flag
     - ``fill_ready``
     - Held beat
     - Array read
   * - 11
     - 0, 0
     - 0
     - deferred
     - goes ahead
   * - 12
     - 1, 0
     - 0
     - deferred
     - goes ahead
   * - 13
     - 2, 0
     - 0
     - deferred
     - goes ahead
   * - 14
     - 3, 0
     - 0
     - deferred, flag set
     - goes ahead
   * - 15
     - 0, 1
     - 1
     - written, next beat may load
     - given up, repeated at edge 16

Under such a lasting conflict revision B saves nothing. Every beat stays five
cycles in the fill register and still costs one repeated step, as in
revision A, and the engine takes one beat every five cycles.

``fill_ready`` falls in the cycle of the conflict. By the rule it is the reset
flop's ready ANDed with the inverse of the deferral, which depends on the held
beat's valid bit, tag and beat number, the flag, and the array's read requests
in P1, all registers. Formed in the same cycle, that took about 490 ps inside
the engine after the ECO, against the 249 ps that the port's budget leaves, so
the deferral is decided a cycle ahead instead. ``me_bank_arb`` forms the next
values of the valid bit, the parity and beat bit and the flag, takes the next
cycle's read requests from ``me_array_path`` (the current ones while P1 holds
a lost read, else the issued step's mask), and registers the inverse of the
next deferral in a flip-flop with the logic reset. ``fill_ready`` is that
flip-flop ANDed with the reset flop, and equals the rule's value in every cycle.
Two assertions check this in every revision B run: the port against the
rule's same-cycle value, and the read requests that P1 takes against those
announced a cycle earlier. The new flip-flop's input comes from the fill
inputs through about six gates, which must fit the fill budget's inside time.
The same-cycle deferral still drives the fill register's valid bit, the bank
write enables, ``read_lost`` and ``fill_done``.
The address of a bank follows the read wherever the bank is read and the flag
is low, which keeps the 8-input OR of the conflict out of the address
multiplexers.

The valid bit, the counter and the flag run on the ungated clock with the
engine's logic reset. A core reset during a deferral therefore empties the
register and clears the count, and the held beat is lost with every other owed
fill. A flip-flop behind the fill register's clock gate would miss the reset,
since the gate is closed while ``fill_ready`` is low. The tag, beat and data
registers behind the gate need no reset, because the valid bit qualifies them.

The top already follows ``fill_ready`` at every stage. Its spine stage moves
only when the ready of the engine whose ``fill_valid`` it raises is high, and
the other engines' readies play no part. While the spine stage stands, beats
from the port stage go into the two-entry skid. ``fab_fill_ready`` is a
register that is high only while the skid will be empty after the current
cycle, so it falls at the edge that completes the skid's first push. One more
beat can still transfer at that edge and takes the second entry, and the skid
never holds more than two. The fabric then sees ``fab_fill_ready`` low until
the spine stage has drained the skid. A deferral in one engine thus holds the
fills of every engine behind it in request order.

We read the fill bound of five cycles as applying to every beat that was not
deferred itself and did not wait behind a deferred beat, which means a beat
that never waited in the skid, whose spine stage never stalled, and whose
engine wrote it in the first cycle after taking it. Such a beat is written
three edges after its transfer at the port (see Fill path). In both revisions
a beat taken by an engine at edge *t* is written at the end of the first cycle
from *t* on in which that engine's ``fill_ready`` is high, and the top's fill
counters follow each engine's fill register by this rule. ``FILL_LATENCY`` bits
15:8 hold the largest port-to-write latency over exactly the beats that the
bound covers, and read 3 on an unloaded path, while bits 7:0 cover all beats.
``FILL_STALL`` counts the cycles in which the spine stage holds a beat whose
engine's ``fill_ready`` is low. In revision A ``fill_ready`` is low only in
reset, when the spine stage is empty too, so ``FILL_STALL`` reads 0. A
deferral with no beat waiting behind it is not a stall, so the testbench counts
deferrals itself at each engine's ``fill_ready``. Revision A never defers, so
there every beat meets the bound.

An invalidate drains the cluster in revision B as in revision A. A beat enters
the fill register only for a way that stays pending until the end of the
``fill_done`` cycle, so ``stat_idle`` is low while the fill register holds a
beat or any way is pending. The pending bit clears at the edge that ends the
``fill_done`` cycle, ``stat_idle`` rises at the next edge, and the dispatcher
registers it once more before it registers ``cfg_invalidate``. ``cfg_invalidate``
is therefore high four cycles after ``fill_done`` at the earliest and never
meets it.

Seacliff-ME 64
--------------

Seacliff-ME 64 is the derivative with 64 absolute-difference units per engine.
It is built from revision A's RTL with ``SEACLIFF_ME_64`` defined, which sets
``ARRAY_UNITS`` to 64 in ``me_pkg`` and names the levels ``me_engine_64`` and
``seacliff_me_64``. Clocks, modes, ports and port budgets are those of the
32-unit cluster. The goals are 6.6 million searches per second, the fill bound
of five cycles and a ceiling of 52,000 synthesized cells per engine. Revision B
is built for the derivative by the same ECO, although its deferral rule gains
nothing when every step reads every bank. We first estimated that the cluster
would then carry about 1,024 / 5 = 205 fill beats per 1,024 cycles against
the 8 x 36 = 288 that the streaming phase needs. The measured cost is in
Revision B at 64 units. ``ID`` reads 0x5EAC0001 as
before, and
``ARRAY_UNITS`` reads 64, which is how software tells the two apart. Everything
above holds for the derivative, and this section gives only what changes.

The top's RTL is the same at both widths apart from the engine's cell name and
the value that ``ARRAY_UNITS`` reads, so the spine, its logic and its tracks
(see Spine tracks) do not change. The engine grows in the array path alone.

.. list-table:: Trial synthesis of the engine, same script and settings
   :header-rows: 1

   * - Figure
     - 64 units
     - 32 units
   * - cells
     - 41,148
     - 34,635
   * - registers
     - 11,970
     - 10,960
   * - area, macros included
     - 20,891.5 um\ :sup:`2`
     - 19,904.3 um\ :sup:`2`
   * - worst slack, ideal clocks, before repair
     - -198.6 ps
     - -143.0 ps

At both widths the worst path runs from an engine input through a net of
large fan-out, which synthesis leaves for layout to buffer. At 64 units it is
``asg_cmd_valid`` into the block slots of the search state (fan-out 84), and at
32 units ``asg_pix_valid`` into the array path's row record. The trial
placement closes it, and its ten worst paths are then all in the array
(below). The 41,148 cells use 79% of the ceiling.

Array path at 64 units
~~~~~~~~~~~~~~~~~~~~~~

At 64 units ``ROWS`` is 4 and ``STEPS`` is 4, so a candidate takes four steps
of four reference rows. Four consecutive rows have all four row phases, and
each row spans both tile parities, so every step reads all eight data banks
(see Array path). Both current-block buffers are read in every step as well,
at address ``{slot, step}``, and give rows 4j to 4j+3 of the block. Reference
row q of a step is the line formed by banks q and 4+q, and the rows stay in
bank phase order. The current rows are rotated instead, by the step's
``rotate``, because they are half as wide as the reference lines.

That makes 1,536 bits into the array in every cycle, 1,024 from the banks and
512 from the buffers. The RTL registers all eight bank outputs and both buffer
outputs at 32 units too, so the wires from the macros to the first array
register are the same at both widths. At 64 units all of them carry data in
every cycle, and the shifter and the differences behind that register are
twice as wide.

.. list-table:: Array pipeline registers (bits of data)
   :header-rows: 1

   * - Register
     - Content
     - 64 units
     - 32 units
   * - A
     - bank outputs
     - 1,024
     - 1,024
   * - B
     - reference lines after the 8- and 4-pixel shift
     - 608
     - 304
   * - C
     - aligned reference and current rows
     - 1,024
     - 512
   * - D
     - absolute differences summed in horizontal pairs
     - 288
     - 144
   * - E
     - the four quarter sums
     - 56
     - 56
   * - F
     - the nine partition costs
     - 144
     - 144

For wiring this means that the array gathers from the whole width of the
engine in every cycle. Banks 0 to 3 (parity 0) fill the west half of the bank
row and banks 4 to 7 the east half, so each reference line joins two banks
86.9 um apart, and the current rows come from buffer 0 under banks 1 and 2 and
buffer 1 under banks 5 and 6. The bank outputs leave at the four channel feet
and reach the array on M5 over the banks, as at 32 units. The global route of
the trial placement shows the cost.

.. list-table:: Global route after placement
   :header-rows: 1

   * - Figure
     - 64 units (trial placement)
     - 32 units (release 1.1 engine)
   * - wire
     - 635,432 um
     - 519,274 um
   * - tracks used, M2 to M6
     - 24.95%
     - 22.71%
   * - die above routing capacity
     - 6.3%
     - 5.3%
   * - tightest area
     - 119%, at (53, 93) um
     - 120%, at (59, 68) um

The wire grows by 22%, but the taller engine gives it room, and the tightest
spot stays where it was, near the east end of current-block buffer 0 at the
foot of the bank row. We expect the router to close the 64-unit engine as it
closed the 32-unit one.

For each column half a step now gives 32 absolute differences instead of 16.
The first level of the adder tree, the horizontal pair sums, stays with the
differences between registers C and D. Between D and E the 16 pair sums and
the running quarter form one sum of 17 operands, against 9 at 32 units, which
is the one level more. Register E holds the quarters and register F the
partition costs, so the six registers stand where they stood at 32 units. The
pipeline keeps its depth, and the costs of a candidate now come every four
cycles. The trial placement times the stages with ideal clocks at the
slow corner against 1,176 ps, less 35 ps of uncertainty and the flip-flop's
setup of about 42 ps.

.. list-table:: Worst setup slack of the array stages after placement
   :header-rows: 1

   * - Stage
     - Logic
     - 64 units (trial placement)
     - 32 units (release 1.1 engine)
   * - C to D
     - absolute differences and pair sums
     - +10.9 ps
     - above +85 ps (not among the ten worst)
   * - D to E
     - sum of the pairs into the quarter
     - +44.5 ps
     - +75.2 ps
   * - E to F
     - partition costs
     - +67.8 ps
     - above +85 ps (not among the ten worst)

The extra level takes about 31 ps from the D to E stage, which keeps 44.5 ps.
The tightest stage is C to D, whose logic does not change with the width. Its
worst path runs through the 8-bit subtraction, the sign that selects between
the two differences (fan-out 8, 91 ps) and the pair adder, 1,088 ps in all.
Routing cost the 32-unit engine 32.7 ps of worst slack after placement (+65.5
ps placed, +32.8 ps routed), and the same loss would leave this stage about 20
ps short, for repair after routing to recover. If repair cannot, we plan to
form the absolute value from one subtraction and a conditional inversion, with
the inversion's +1 carried into the pair adder, which takes the second
subtraction and the wide select off the path.

Engine outline at 64 units
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's floorplan derives the outline as described in Engine outline. The
bank row and its four pin channels set the width, and the routed cell area at
55% sets the height. At 64 units the pin channels are 13 um wide instead of
10 um. That gives the bank data that the array reads in every cycle more room
at the channel feet, and it makes the engine wider and shorter, so that the
top stays near 2:1 (see Top outline at 64 units). The table takes the figures
of the trial floorplan and placement of the 64-unit engine with 13 um channels
and those of the release 1.1 engine's own layout.

.. list-table:: Engine outline, derived
   :header-rows: 1

   * - Quantity
     - Derivation
     - 64 units
     - 32 units (release 1.1)
   * - core width
     - 8 x 16.72 um of banks and four pin channels (13 um at 64 units, 10 um
       at 32), rounded up to whole sites
     - 185.760 um
     - 173.772 um
   * - synthesized cells with scan flip-flops, *A*
     - trial floorplan
     - 7,598.1 um\ :sup:`2`
     - 6,537.4 um\ :sup:`2`
   * - routed cells
     - *A* x 1.147
     - 8,715.0 um\ :sup:`2`
     - 7,498.4 um\ :sup:`2`
   * - core height
     - (14,484.2 + routed / 0.55) / core width, up to whole rows
     - 163.27, so 163.350 um
     - 161.81, so 162.000 um
   * - die
     - core plus 1.08 um at each side
     - 187.920 x 165.510 um (31,103 um\ :sup:`2`)
     - 175.932 x 164.160 um (28,881 um\ :sup:`2`)
   * - utilization at the floorplan
     - cells and taps over core less macros
     - 48.3%
     - 48.3%
   * - utilization after routing
     - estimate, cells and taps x 1.147
     - 55.0%
     - 55.8% (measured)

The floorplan aims the routed estimate at 55% and stops once it is within half
a point, so the taps' share shifts the result by a few tenths. The measured
utilization of the first routed 64-unit engine is in the run record *Seacliff-ME
64, first full pass*.

The macros stand as in Engine outline. The bank row spans the core along the
far edge, the current-block buffers stand under pairs 1-2 and 5-6, and the tag
SRAMs sit in the middle of the strip along the spine edge. The macro stack is
still 130.8 um tall, and the core is only 1.35 um taller than the 32-unit one,
so the rows between the buffers and the pin edge keep their height and grow in
width. The wider channels move each bank pair 3 um further from its neighbour,
so a reference line, which joins banks q and 4+q, spans 4 x 16.72 + 2 x 13 =
92.9 um instead of 86.9 um.

The trial placement has 47,181 cells. The 32-unit engine grew from 39,326
placed to 46,027 routed cells, and the same growth gives about 55,200 routed
cells at 64 units. The ceiling of 52,000 counts synthesized cells, so it is met,
but it should not be read as a bound on the routed engine.

Top outline at 64 units
~~~~~~~~~~~~~~~~~~~~~~~

The top keeps two rows of four engines on either side of the spine, with the
top row placed R0 and the bottom row MX, and its pins on the same sides as in
Floorplan. The floorplan builds the outline from the engine's abstract as it
does today.

.. list-table:: Top outline, derived
   :header-rows: 1

   * - Quantity
     - Derivation
     - 64 units
     - 32 units (release 1.1)
   * - width
     - 4 engines, three channels and the side margins, on the 0.432 um
       column grid
     - 4 x 187.92 + 3 x 9.936 + margins = 802.224 um
     - 753.84 um
   * - height
     - 10.26 + engine + 50.22 + engine + 10.26 um, the engine rows from the
       abstract, up to whole rows
     - 401.76 um
     - 399.06 um
   * - area
     -
     - 322,302 um\ :sup:`2`
     - 300,827 um\ :sup:`2`
   * - aspect
     - width over height
     - 2.00:1
     - 1.89:1

The channels are 9.936 um, under the 10 um limit, and the aspect is 2.00:1.
With the 32-unit engine's 10 um pin channels the 64-unit engine would be
175.93 x 176.85 um and the top 753.84 x 424.44 um, or 1.78:1. The wider engine
costs 0.7% of area and lengthens the spine by 48 um, which puts about 24 um
more wire on every path from the middle of the spine to the outer engines. The
tightest engine port group keeps 73.4 ps on those paths (Engine port budgets),
and the port budgets are measured again on the 64-unit cluster.

Fill path at 64 units
~~~~~~~~~~~~~~~~~~~~~

The hop from the port stage to the spine stage becomes 10 + 166 + 25 = 201 um,
and the hop from the spine stage into the outer engines about 302 + 25 + 80 =
407 um, since the outer engines stand 24 um further out.
At 50 ps per 100 um that is about 200 ps of repeated wire on the long hop, well
inside a cycle. The path keeps its registers, so a beat is still written three
edges after it transfers at the port. The trial run of the cluster testbench's
workload at 64 units measured ``fill_latency_max`` = 3 against the bound of
five. The engine port budgets must be measured again on the 64-unit cluster,
since the outer engines stand further from the spine's middle.

Clock tree on the larger die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the release 1.1 layout the top's tree (13 levels, 215 buffers) brings
``core_clk`` to the top's registers at 513.6 ps on average at the slow corner,
and feeds the engines' clock pins 209.8 to 217.1 ps ahead of them to allow for
the engine's own insertion. The 32-unit engine's tree has five levels and brings
the clock to its 10,960 registers in 178.7 to 196.7 ps. The run record *Top:
first clock tree and global route* gives the same picture for the first tree
(511 to 536 ps).

The top's registers are balanced to the engines, so the engines set the mean.
The path from the clock port to the far engines is about 500 um (root at the
middle of the south edge, clock pins of ``u_engine0`` and ``u_engine3`` at the
middle of their spine edges), plus the engine's own tree. The north strip lies
about 390 um from the root and is padded up to the mean. At 64 units both
parts grow.

.. list-table:: Clock tree at the slow corner
   :header-rows: 1

   * - Figure
     - Today (release 1.1)
     - 64 units (estimate)
     - Basis of the estimate
   * - engine clock pins
     - about 300 ps
     - about 309 ps
     - the outer engines' pins about 18 um further from the root, at 50 ps
       per 100 um
   * - engine's own tree
     - 178.7 to 196.7 ps
     - about 6 ps longer
     - the engine 12 um wider, and 9% more sinks at the same five levels
   * - top registers, mean
     - 513.6 ps
     - about 528 ps
     - the two above
   * - trunk to the north strip
     - about 370 um
     - about 373 um
     - the die 2.7 um taller
   * - share lost to on-chip variation at the port registers
     - about 51 ps
     - about 53 ps
     - a tenth of the mean, as the record above finds (50 ps of 500 ps)

The larger die lengthens the tree by about 15 ps, or 3%, from the wider die and
the wider engines. The trunk to the north strip hardly grows, and it lies under
the mean, where it only loses padding. These figures are estimates, and the
first 64-unit top's tree is in the run record *Seacliff-ME 64, first full
pass*.

Measured in that pass: the sign-off run gives the 64-unit top a clock
latency of 459 ps at the slow corner, against 477 ps for the release 1.1 top
in the same check, so the tree came out about 18 ps shorter rather than 15 ps
longer. The port registers lie within 19.5 ps of their mean (limit 58.8 ps).

Fabric port stage
~~~~~~~~~~~~~~~~~

The fabric port stage is the placement region in the north strip, 45.8 um
wide, over the middle channel (see Floorplan). It holds the top's worst setup
path, ``fab_fill_data[236]`` into ``u_fill_route.capture_data_q[236]`` at
+28.1 ps, and its worst hold path, from ``u_refill_arb.fab_req_data[12]`` to
``fab_req_data[52]`` at +12.6 ps, which is the margin that hold repair keeps
(run record *Release 1.1, commit cd76b34*).

The fabric inputs have a minimum delay of 0 from the mean clock arrival.
On-chip variation takes about a tenth of the capture register's clock latency
from hold, some 50 ps, and hold repair makes it up with about five delay cells
on every fabric input, which then sit in the setup path as well. In the kit's
Liberty the smallest buffer that repair uses takes, at light load, about 14 ps
at the fast corner and about 28 ps at the slow one. With the derates, five
cells give some 65 ps of hold and cost some 145 ps of setup at the slow corner,
out of the 358 ps that the fabric budget leaves inside. Every picosecond of
variation therefore costs the input paths about 3 ps of setup, one directly and
about two through the added delay cells. The release 1.1 layout has 1,720 hold
buffers in the region (138 um\ :sup:`2`), against the 94 um\ :sup:`2` that its
width allows for them.

Left as it is, the 64-unit tree (about 53 ps of variation, 1.3 ps more) would
take about 4 ps of setup, leaving about +24 ps, and would need slightly more
delay cells in a region that is already fuller than planned. We plan the stage
differently instead. This plan has not been built or measured.

#. The capture registers stay pure flip-flops in the region, at the north edge
   over the middle channel, with the fabric pins above them. The region keeps
   its width and the 10.26 um strip.
#. The region's registers get a clock branch of their own. It leaves the trunk
   where the trunk reaches the north strip at the top of the middle channel,
   and feeds the region through a short local tree with one leaf level for the
   capture registers and one for the rest, so that no register of the stage
   hangs on a long branch of the general tree.
#. The capture registers of ``fab_fill_valid`` and ``fab_fill_data`` (257
   flip-flops) are clocked about 65 ps ahead of the core mean, which is what
   their five delay cells give today. Hold repair then needs no delay cells on
   those inputs. The request register (``fab_req_valid``, ``fab_req_data``)
   and ``fab_fill_ready`` stay at the mean, because they drive outputs, whose
   hold an early clock would shorten. ``fab_req_ready`` keeps its delay cells,
   on one input.
#. The capture registers are stitched as one run of their scan chain, so that
   only the two ends of the run meet registers on the mean.

.. list-table:: Fabric input budget at the slow corner
   :header-rows: 1

   * - Item
     - Today
     - 64 units, as today
     - 64 units, with the plan
   * - variation at the capture register
     - about 51 ps
     - about 53 ps
     - about 53 ps
   * - delay cells per input
     - about 5 (about 145 ps)
     - about 5
     - none
   * - capture clock against the mean
     - 0
     - 0
     - about 65 ps early at FF, about 115 ps at SS
   * - worst setup slack
     - +28.1 ps (measured)
     - about +24 ps
     - about 28.1 + 145 - 115 - 1 = +57 ps
   * - hold
     - repaired to +12.6 ps
     - repaired, a few more cells
     - met by the early clock, repaired to the same margin

The early clock moves 65 ps onto the next hop, from the capture registers to
the fill skid and the spine stage. That hop gains 65 ps of setup and loses 65 ps
of hold, and it runs about 201 um across the top row, so most of the hold comes from
the wire. What hold repair still adds there is placed in the spine and the
middle channel's rows, where there is room, and not in the region. With the
plan a longer tree costs the inputs about 1 ps of setup per picosecond of
variation, and the
region holds the port stage's 129 um\ :sup:`2` with room for the repair of the
other paths.

Hold binds at the fast corner, where the five delay cells give about 65 ps. A
clock branch is built from the same kit's buffers and is about 0.56 times as
fast at FF as at SS, so an advance of 65 ps at FF is about 115 ps at SS, and
the setup estimate above uses that figure. The early branch also splits the
fabric group in two. Port budgets count from the mean clock arrival at a
group's port registers, and 257 of the group's 324 port registers would stand
65 ps or more ahead of the other 67, which no skew window around one mean
holds. The fill inputs would therefore become a budget group of their own,
referenced to their branch, with the request and ready ports on the core mean.
That changes the constraints at the fabric ports, and it holds only if the
fabric's 765 ps is agreed to count from the capture registers' own clock. Until
that is agreed, the first 64-unit top keeps the delay cells and today's fabric
stage, and the plan stays a plan for the derivative's closure.

Measured in the first full pass (run record *Seacliff-ME 64, first full
pass*), with today's stage: the top's worst setup path is still a fill input,
``fab_fill_data[89]`` into ``u_fill_route.capture_data_q[89]``, at +56.3 ps,
and its worst hold path at the fast corner a scan hop between two capture
registers, at +11.1 ps. The shorter tree gave the setup margin; hold is
1.5 ps thinner than in release 1.1.

Power and IR drop
~~~~~~~~~~~~~~~~~

The release 1.1 engine draws 54.5 mW, 13.4 mW of it in the macros, which are
counted at fixed figures per macro (see Power). We scale the logic's 41.1 mW
with the routed cell area, 8,793 against 7,629 um\ :sup:`2`, which gives
47.4 mW, and the 64-unit engine about 60.8 mW. With the top's own 7.5 mW
(443.5 mW less eight engines) the cluster draws about 494 mW, against
443.5 mW today. The figure is an estimate until the 64-unit engine has its own
power run. Note that every bank and both buffers are read in every cycle at
64 units, so the macros' real power rises even though the fixed figures do
not.

The engine's drop in the release 1.1 run, 0.52% on VDD and 0.62% on VSS (the
0.91% in Power is from an earlier run), lies mostly in the macro grids and the
via stacks. Scaling it by the whole power ratio, 1.12, gives at
most 0.69%, inside the engine's 1%.

The top's drop is 1.16% on VDD and 1.23% on VSS, and the worst place is in the
north strip, 10 um from the die edge (run record *Top: static drop under the
engines*). The current density over the die rises by 4.0% (494 mW on
322,302 um\ :sup:`2` against 443.5 mW on 300,827 um\ :sup:`2`). The bump sites
stay at five rows of each net at 75 um, because 401.76 / 75 still rounds down
to 5, so the band between the outer rows and the north and south edges grows
from 49.5 um to about 50.9 um, and the wider die gains a column. Taking the
drop as growing with the square of the distance to the nearest site, the top
would read about 1.3% on VDD and 1.4% on VSS with the 4.0% rise in current
density, inside its 2%. Had the top kept
the 10 um pin channels, its 424.44 um height would have left the bands at
62.2 um and the drop near 1.7% and 1.8%.

The first 64-unit top therefore keeps the bump sites at 75 um. If its drop
check reads more than planned, bump sites at 70 um give six rows and twelve
columns of each net on the 802 um die, so that no point lies further than about
50 um from a site of its net.
Both top figures are estimates, and the drop of the first 64-unit top is in
the run record *Seacliff-ME 64, first full pass*. The sum with the engine's
share stays under 3% in either case.

Measured in that pass: the engine draws 56.04 mW (estimate 60.8 mW) and the
cluster 457.0 mW (estimate 494 mW). The engine's drop is 0.47% on VDD and
0.77% on VSS, above the 0.69% estimated here but inside its 1%. The top's is
1.52% on VDD and 1.44% on VSS, with the bump sites at 75 um, and the split
sums to 2.29% of 3%.

Throughput at 64 units
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Search rate of Seacliff-ME 64
   :header-rows: 1

   * - Figure
     - Cycles per search
     - Searches per second
   * - candidates alone, 8 x 850 MHz / 1,024
     - 1,024
     - 6.641 million
   * - with the budgeted 6 cycles of overhead (see Throughput)
     - 1,030
     - 6.602 million
   * - allowed by the goal, 8 x 850 MHz / 6.6 million
     - 1,030.3
     - 6.6 million
   * - measured, sustained hit phase of the cluster testbench's workload
     - 1,027.8
     - 6.616 million

The workload's hit phase deals one-reference blocks round the engines until
all 128 block slots of the cluster are taken, and it takes the rate over four
searches of each engine after that point. From then on a block enters only
when one leaves, and its four pixel writes must wait for cycles in which the
array reads neither current-block buffer. The measured 1,027.8 cycles per
search is the 1,024 of the candidates plus those four writes, as design review
finding G4 predicted, so the goal is met with 0.24% to spare and the budget of
6 cycles keeps 2.2 of them. The first trial run measured 6.641 million,
because its 35 searches fitted into the empty block slots and every pixel
write found an idle cycle. At 32 units the same phase measures 2,051.7 cycles
and 3.314 million searches per second (0.42% over the goal).

In the streaming phase an array that finishes its hits twice as fast spends
more of its time waiting for fills, so the arrays are busy 42.4% of the
phase's cycles against 61.1% at 32 units. While the array computes, every
fill beat meets a bank read at 64 units, and in revision A it costs one
repeated step. The phase's search rate is 7.85 million per second, and its
fill channel carries 421 beats per 1,024 cycles with no stall.

Revision B at 64 units
~~~~~~~~~~~~~~~~~~~~~~

Revision B is built for the derivative by the same ECO as at 32 units (see
Revision B), on the derivative's final engine, with floorplan, macros, clock
tree and power grid frozen. The deferral rule is the same, so a fill beat for
an engine whose array is working is held with ``fill_ready`` low for the whole
four cycles, since every step reads all eight banks, and it holds up the beats
behind it. The customer's choice between the revisions at 64 units should
rest on the cost below, which the workload measures on both.

.. list-table:: Sustained workload of the cluster testbench, seed 1
   :header-rows: 1

   * - Figure
     - 64 units, A
     - 64 units, B
     - 32 units, A
     - 32 units, B
   * - search rate on hits (``search_rate_mps``)
     - 6.616 M/s
     - 6.614 M/s
     - 3.314 M/s
     - 3.314 M/s
   * - streaming search rate (``stream_search_rate_mps``)
     - 7.848 M/s
     - 5.522 M/s
     - 6.323 M/s
     - 5.271 M/s
   * - array utilization, streaming (``array_util_pct``)
     - 42.44%
     - 30.23%
     - 61.09%
     - 51.69%
   * - fill-stall cycles, streaming (``fill_stall_cycles``)
     - 0
     - 3,443
     - 0
     - 2,244
   * - fill beats per 1,024 cycles, streaming (``fill_beat_rate``)
     - 421.4
     - 296.5
     - 325.8
     - 275.5
   * - fill beats per 1,024 cycles with a beat offered (``fill_offered_beat_rate``)
     - 1,024
     - 400.7
     - 1,024
     - 504.4
   * - longest fill beat, port to bank (``fill_latency_all_max``)
     - 3 cycles
     - 19 cycles
     - 3 cycles
     - 19 cycles

The hit phase fetches no tiles, so revision B keeps the search rate on hits.
In streaming it keeps 70% of revision A's search rate at 64 units, against 83%
at 32 units, and the arrays lose 12.2 points of utilization. The estimate in
Seacliff-ME 64, 205 beats per 1,024 cycles against 288, was pessimistic on
the fill side and optimistic on the demand. Revision B carries 296.5 beats per
1,024 cycles. We take the difference from 205 to be the beats for an engine
whose array is waiting for its tiles, which meet no bank read and are written
at once, but the bench does not trace this. Revision A's streaming phase asks for
421.4, since at 64 units the searches end twice as fast and the engines come
back for tiles sooner. The fill channel is therefore the limit of revision B
at 64 units in streaming: whenever the fabric offers a beat, the cluster takes
only 400.7 in 1,024 cycles. The figures of both revisions come from the same
workload with the same seed, after the bench change that made the hit phase
sustained.

References
----------

- *Application and Optimization of Hardware Priority Queues in Timer Systems*,
  section 3.2 (centralized Boolean encoding of the compare-and-shift), for the
  search queue.
- *Design of a Spaceborne High-Speed Switching Algorithm Based on Improved
  Round Robin*, section 2.2 (the priority-based bandwidth scheduler), for the
  refill arbiter's carried credit.
