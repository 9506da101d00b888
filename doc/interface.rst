Seacliff-ME interface
=====================

Seacliff-ME (top level ``seacliff_me``) takes 16x16 luma blocks, each with one to
four reference commands, searches 256 integer candidates per block and reference,
and returns the best cost and motion vector of each of the nine HEVC partitions.
This page gives everything that is seen at the ports and registers: the beat
formats, the handshakes, the register ring and its registers, the behaviour of
each reset, and the outcome wherever two requests meet on one resource.

All ports are synchronous to ``core_clk`` except the ring group, which is
synchronous to ``ring_clk``. Every bus is little-endian: bit 0 is the least
significant bit, and pixel *i* of a row of 16 sits in bits ``[8i+7:8i]``, pixel 0
being the leftmost.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous to both clocks
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - core
     - command handshake
   * - ``cmd_data``
     - in
     - 64
     - core
     - command beat
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - core
     - current-block pixel handshake
   * - ``pix_data``
     - in
     - 256
     - core
     - pixel beat, two rows of the current block
   * - ``fab_req_valid``, ``fab_req_ready``
     - out, in
     - 1, 1
     - core
     - tile request handshake to the fabric
   * - ``fab_req_data``
     - out
     - 64
     - core
     - tile request
   * - ``fab_fill_valid``, ``fab_fill_ready``
     - in, out
     - 1, 1
     - core
     - fill handshake from the fabric
   * - ``fab_fill_data``
     - in
     - 256
     - core
     - fill beat, two rows of a reference tile
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - core
     - result handshake
   * - ``res_data``
     - out
     - 128
     - core
     - result beat
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous to both clocks
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - ring bytes to the next node
   * - ``ring_node_id``
     - in
     - 4
     - ring
     - strap: the node number of this cluster on the ring
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     -
     - scan chains: 0 to 15 are the engines' (engine *e* has 2e and 2e+1),
       16 and 17 the top's core chains, 18 the ring node's chain

Handshakes
----------

Every core port group uses valid and ready. A beat transfers at a rising edge of
``core_clk`` at which both are high. A source that raises valid holds it and its
data unchanged until the beat transfers. Ready may rise and fall freely, and
may depend on nothing but the cluster's own state, so no port has a path from an
input to an output. Fabric ports are registered at the north edge:
``fab_req_valid``, ``fab_req_data`` and ``fab_fill_ready`` come straight from
flip-flops. Because ``fab_fill_ready`` is a register, the cluster can take up to
two more beats after it falls, and it keeps space for them.

Commands
--------

A block is a run of one to four search commands, the last with ``last`` set,
together with the eight pixel beats of its current block. A block may hold
more than one search of one reference. A fourth search
command ends its block whether or not ``last`` is set. Commands and pixels
arrive on separate ports and are paired by order: the n-th block of commands
goes with the n-th eight pixel beats. Blocks are numbered in arrival order from
0 after each core reset, modulo 65536.

.. list-table:: Command beat (``cmd_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 0 search, 1 invalidate, 2 and 3 reserved
   * - 61
     - last
     - last reference of this block
   * - 60:59
     - ref
     - reference index, 0 to 3
   * - 58:51
     - block_x
     - block column in units of 16 pixels
   * - 50:43
     - block_y
     - block row in units of 16 pixels
   * - 42:35
     - centre_x
     - search centre offset in pixels, two's complement
   * - 34:27
     - centre_y
     - search centre offset in pixels, two's complement
   * - 26:11
     - threshold
     - early termination threshold on the 16x16 cost
   * - 10:0
     -
     - reserved, write 0

A search command asks for the 256 candidates ``(dx, dy)``, ``dx`` and ``dy``
from -8 to +7, around the centre: candidate ``(dx, dy)`` is the 16x16 region of
reference ``ref`` whose top-left pixel is at
``x = 16*block_x + centre_x + dx`` and ``y = 16*block_y + centre_y + dy``.
Reference coordinates may be negative or beyond the picture; the fabric stop
supplies whatever pixels the SoC defines there (usually edge padding).

An invalidate command (kind 1) takes no pixels and carries no other field;
its other bits are ignored. It
waits until every search of earlier blocks has finished and handed its last
result beat to the result path, and no fill is owed, then clears every
engine's tile cache, and only then dispatches later commands. While it waits,
the dispatcher's buffer can take up to three later commands at the port
(besides commands dropped inside a block), so a transfer on ``cmd_*`` does not
mark the drain. Up to three result beats of earlier blocks may still be on
their way out when later blocks are dispatched; they leave in order as usual.
An invalidate must come between blocks; one that arrives between the commands
of a block is dropped like a reserved kind.
Software sends it after a reference picture has been rewritten and before the
first command that uses the new picture. Reserved kinds are accepted and
dropped. A search command of kind 0 must be part of a block: the pixel source
sends exactly eight beats for every block.

.. list-table:: Pixel beat (``pix_data``), beat *b* = 0 to 7 of a block
   :header-rows: 1

   * - Bits
     - Content
   * - 127:0
     - current block row 2b
   * - 255:128
     - current block row 2b+1

Candidates are taken row by row: a candidate row is the 16 candidates of one
``dy``, ``dx`` ascending, and rows go ``dy`` ascending. The cost of a partition
is the sum of absolute differences of its pixels. A candidate replaces a
partition's best only if its cost is strictly less, so on a tie the first
candidate in this row-major order wins. After each candidate row the 16x16 best
is compared with the threshold: once it is at or below the threshold, the
search is finished and later rows do not count. A threshold of 0 therefore
finishes early only on an exact match.

Results
-------

Each search gives three result beats. Blocks are released in block order, and
the searches of one block in command order. Every beat carries the block's
number and the reference.

.. list-table:: Result beat (``res_data``), beat *k* = 0 to 2 of a search
   :header-rows: 1

   * - Bits
     - Field
   * - 127:112
     - block number
   * - 111:110
     - ref
   * - 109:108
     - k
   * - 107
     - last: this search is the block's last
   * - 106:102
     - 0
   * - 101:68
     - partition 3k
   * - 67:34
     - partition 3k+1
   * - 33:0
     - partition 3k+2

A partition field holds the cost in bits 33:18, the vector's x in bits 17:9 and
its y in bits 8:0, both two's complement. The vector is ``centre + (dx, dy)`` of
the winning candidate. Partitions are numbered:

.. list-table::
   :header-rows: 1

   * - Number
     - Partition
     - Rows, columns
   * - 0
     - 16x16
     - 0-15, 0-15
   * - 1, 2
     - 16x8 top, bottom
     - 0-7 and 8-15, 0-15
   * - 3, 4
     - 8x16 left, right
     - 0-15, 0-7 and 8-15
   * - 5, 6, 7, 8
     - 8x8 top left, top right, bottom left, bottom right
     - 0-7 or 8-15, 0-7 or 8-15

Tile requests and fills
-----------------------

A reference tile is 16x16 pixels at tile coordinates ``(tx, ty)``, holding pixels
``16*tx`` to ``16*tx+15`` of each of rows ``16*ty`` to ``16*ty+15``.

.. list-table:: Tile request (``fab_req_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 0
   * - 61:60
     - ref
   * - 59:50
     - tx, two's complement
   * - 49:40
     - ty, two's complement
   * - 39:0
     - 0

The fabric returns eight fill beats for every request, in request order and
with no gap required between tiles. Beat *b* holds tile rows 2b (bits 127:0) and
2b+1 (bits 255:128). There is no transaction ID: the n-th eight beats after a
core reset belong to the n-th request. The cluster sends at most one request
per two cycles, since ``fab_req_valid`` stays low for one cycle after each
transfer.

A fill beat is written into its engine's reference cache at most five cycles
after it transfers at the port, unless it was itself deferred by a bank
conflict or waited behind a deferred beat. Only revision B defers beats, so in
revision A the bound holds for every beat.

Register ring
-------------

The ring carries bytes from node to node, one per ``ring_clk`` cycle. Each node
passes every byte on one cycle later. A packet is 16 consecutive bytes with
``ring_in_frame`` high; packets are separated by at least one cycle with the
frame low. A packet that ends early is passed on and causes no access unless
its byte 5 was received, in which case the access is made and nothing is
answered.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Sent by the master
     - Replaced by the addressed node
   * - 0
     - header: node in bits 7:4, write in bit 3, 0 in bits 2:0
     - no
   * - 1
     - register number
     - no
   * - 2-5
     - write data, least significant byte first
     - no
   * - 6-10
     - any
     - no
   * - 11
     - 0
     - status
   * - 12-15
     - any
     - read data, least significant byte first, on reads only (0 unless the
       status is 0x01)

A node is addressed when the header's node field equals ``ring_node_id``,
sampled with the header. Other packets pass unchanged.

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x00
     - no node answered (left as sent)
   * - 0x01
     - done
   * - 0x02
     - the core is in reset; nothing was read or written
   * - 0x03
     - no such register, a write to a read-only register or a read of a
       write-only one; nothing was written
   * - 0x04
     - the core did not answer before byte 11 was passed on (six ring cycles
       after byte 5 arrived); a write may still take effect later

Registers
---------

Registers are 32 bits and live in the core domain; bits that the table does
not name read 0. Counters count core cycles
or events from the end of a core reset, wrap at 2^32, and clear together when
``COUNTER_CLEAR`` is written. A core reset sets every register to its reset
value; a ring reset changes none.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - read
     - 0x5EAC0001
     - design, the same in both revisions, which differ only inside the
       engines
   * - 0x01
     - ``ARRAY_UNITS``
     - read
     - 32, or 64 in Seacliff-ME 64
     - absolute-difference units per engine, which tells the two designs
       apart, since ``ID`` is the same in both
   * - 0x02
     - ``WEIGHTS_LO``
     - read, write
     - 0x01010101
     - refill weight of engines 0 to 3, a byte each, engine 0 in bits 7:0
   * - 0x03
     - ``WEIGHTS_HI``
     - read, write
     - 0x01010101
     - refill weight of engines 4 to 7
   * - 0x04
     - ``RUN_LENGTH``
     - read, write
     - 4
     - bits 3:0: blocks handed to one engine before the dispatcher moves on (0 reads as 1)
   * - 0x08
     - ``STATUS``
     - read
     - 0
     - bit *e*: engine *e* holds a search or owes a fill; bit 8+*e*: engine
       *e*'s array is idle while a search of it waits for a tile
   * - 0x10
     - ``CYCLES``
     - read
     - 0
     - core cycles
   * - 0x11
     - ``ARRAY_BUSY``
     - read
     - 0
     - sum over the engines of cycles in which the array computed a group of
       rows; a repeated read cycle does not count, a row that is later
       discarded does: up to two rows after an early finish, which can be
       computed after the search's last result beat has left
   * - 0x12
     - ``FILL_STALL``
     - read
     - 0
     - cycles in which the fill path's last stage held a beat that its engine
       did not take, because the engine was deferring an earlier beat (0 in
       revision A)
   * - 0x13
     - ``FILL_BEATS``
     - read
     - 0
     - fill beats taken at the port
   * - 0x14
     - ``SEARCHES``
     - read
     - 0
     - searches whose last result beat has left
   * - 0x15
     - ``FILL_LATENCY``
     - read
     - 0
     - bits 7:0 most cycles from port to bank write over all beats,
       bits 15:8 the same over beats that were not deferred and did not wait
       behind a deferred beat (3 when the fill path is unloaded)
   * - 0x1F
     - ``COUNTER_CLEAR``
     - write
     -
     - any write clears registers 0x10 to 0x15

Array utilization is ``ARRAY_BUSY / (8 * CYCLES)`` over a window.

Weighted round robin
--------------------

Each round gives engine *e* up to its weight in requests. Credit that an engine
leaves unused because it had no request carries into the next round, capped at
one round's weight. Engines whose array is idle for want of a tile are served
first, in round-robin order among themselves, and spend credit like the rest.
A weight of 0 reads back as written and serves the engine only when no engine
with a nonzero weight has a request; engines of weight 0 are then served round
robin. Requests are granted into a two-entry queue in front of the request
register, so while ``fab_req_ready`` is low up to three granted requests wait,
and the rules above apply when a request is granted.

Resets
------

Each reset is asserted and released asynchronously at the port and is
synchronized in its own domain: both edges pass two flip-flops. Counting from
the first clock edge at which the port's new level is sampled as edge 1, the
ready and valid outputs are low after edge 3 and the logic is cleared at edge 4;
on release the logic runs from edge 4 and the ready and valid outputs may rise
after edge 5. A change that just misses a sampling edge is seen one edge later. Within
a domain, port flip-flops (every ready and valid output) are cleared one cycle
before the logic behind them and released one cycle after it. Outputs
therefore change only on clock edges, and no port accepts a transfer while the
logic behind it is in reset. A reset must be held for at least four cycles of
its clock.

**Core reset alone.** Every engine, the spine, the configuration registers and
the counters are cleared, and every search and owed fill is lost. The ring node
keeps working and answers every access with status 0x02 until the core is out
of reset. The SoC must reset the fabric stop's read channel for this cluster
with ``core_rst_n``, since fills carry no ID, and the command and pixel sources
must restart at a block boundary and the result sink must drop a partial
search. After release, the first command is block 0.

**Ring reset alone.** The ring node and its half of the crossing are cleared.
An access in progress is lost (a write may or may not have taken effect). The
core keeps working with its configuration. The node passes bytes taken from
edge 5 of the release on, so no packet may reach it earlier.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two engines miss on one tile
     - Each requests it and holds its own copy; the fabric sees two requests.
   * - Two searches in one engine need one tile
     - One request; the second search hits the pending way and waits for the same fill.
   * - Update and dequeue of one search in one cycle
     - The dequeue takes the entry with its old bound; the update goes only to
       the search state, and the next insert uses the new bound.
   * - Fill and array read on one bank
     - Revision A: the fill is written and the array's read is repeated in the
       next cycle. Revision B: the fill is deferred and the read goes ahead.
       A beat is written in the first cycle in which neither of its banks is
       read, and in the fifth cycle after it was taken at the latest, when a
       read that meets it is repeated as in revision A. While the beat is
       deferred, no further fill beat is taken, so later fills wait. In
       the sustained workload of the cluster testbench, with the fabric
       offering a beat, revision B took 504 beats per 1,024 cycles at 32
       units and 401 at 64 units, where every array step reads all eight
       banks, and the streaming search rate fell to 83% and 70% of revision
       A's (specification, Revision B at 64 units).
   * - Pixel write and array read
     - A pixel write goes into a cycle in which the array does not read; if the
       array reads every cycle, the array waits one cycle.
   * - Two allocations to one tag word
     - They are made one after the other; results are as if made in either order.
   * - Ring access while the core is in reset
     - Status 0x02; nothing is read or written.
   * - Invalidate while fills are owed
     - The invalidate waits for them; later commands are dispatched only
       after it.

Result values never depend on timing: only the order of release is fixed, and
within the rules above every interleaving gives the same beats.
