Trial synthesis and array width
===============================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

The first full synthesis of the engine, at commit aa1f533, came out well
above the plan's 26,000 instances at either array width. The requirements let
the array be anything from 32 to 64 units after trial synthesis, with
throughput in proportion, so we built both widths from the same RTL and the
same script (SS libraries, 1176 ps, macros as cells).

.. list-table::
   :header-rows: 1

   * - ARRAY_UNITS
     - Cells
     - Registers
     - Area (um2, macros included)
     - Slack by the synthesis estimate
   * - 64
     - 41,013
     - 11,970
     - 20,884.6
     - +4 ps
   * - 32
     - 34,831
     - 10,960
     - 19,911.2
     - +6 ps

32 units is nearer the plan (8,831 cells over, against 15,013), so the engine
is built with ``ARRAY_UNITS`` = 32 (``rtl/me_pkg.sv``). The count is still a
third over the estimate, and the excess is not in the array. The units that
scale with the array fell by about 6,200 cells; what stays is control, mostly
flip-flops:

- the bests of 16 searches, nine partitions each (3,456 flip-flops and a
  216-bit 16-to-1 read multiplexer behind 144 clock gates), about 7,200 cells;
- the tile cache's valid, pending, pin-count and pseudo-LRU flip-flops, about
  6,300 cells, of which the 128 three-bit pin counters take about 2,900;
- the search queue, about 2,100 cells.

None of this was padded or cut. The plan's estimate should be read as about
35,000 per engine at 32 units. Throughput at 32 units is half of the 64-unit
figure: a search takes 2,048 array cycles, so eight engines at 850 MHz give at
most 3.32 million searches per second.

The top level, synthesized with the engines as black boxes, is 17,598 cells
against the estimate of 14,000 and the ceiling of 28,000; most of it is the
pixel path registers, the 512-bit fill skid, the 128-entry order FIFO and the
result chain.
