Seacliff-ME specification
=========================

.. The sections below fix the internal interfaces between units. The rest of the
.. plan (sizes, budgets, floorplan, clocking, power) is added around them.

Engine ports
------------

``me_engine`` has one parameter, ``ARRAY_UNITS`` (64 or 32). Every input is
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
``stat_free_blocks`` is not 0; since the status is registered, an engine may
still hold ``asg_cmd_ready`` low for a few cycles, and the dispatcher waits.
Outputs are registered or depend only on registers; no engine output depends
combinationally on an engine input.

Fills arrive for an engine in the order of its requests, eight beats a tile.
In revision A ``fill_ready`` is low only in reset. An engine's results come
blocks in the order in which it received them, searches in command order, and
three beats per search.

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

The set of a tile is ``{tx[0], tx[2:1], ty[1:0]}``; bit 4, the column parity,
chooses the bank column, and bank (p, q) holds row phase q of parity p at
address ``{set[3:0], way, row[3:2]}``. A tile's tag is ``{ref, tx[9:3], ty[9:2]}``
(17 bits); tag word *s* of ``me_sram_32x46`` number 0 holds ways 0 and 1 of set
*s*, number 1 ways 2 and 3.

``row_retire`` (a one-cycle pulse from ``me_array_path``) marks the end of the
bank reads of the oldest row in flight, when its tiles may be unpinned.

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

Fill and pixel writes
~~~~~~~~~~~~~~~~~~~~~

``me_bank_arb`` takes ``fill_*`` straight from the engine's ports into its fill
register and writes beat *b* into banks (p, 2(b mod 2)) and (p, 2(b mod 2)+1) at
address ``{set[3:0], way, b[2:1]}``. When beat 7 of a tile is written it pulses
``fill_done`` with ``fill_done_tag``, and ``me_tile_cache`` then marks the way
valid and no longer pending. ``me_cur_buf`` takes ``asg_pix_*`` and writes the
block into the slot that ``me_search_state`` names in ``pix_block``, and pulses
``pix_done`` when the block's fourth write is made.
