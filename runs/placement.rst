Placement of both levels
========================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

Engine
------

The engine was placed on the floorplan of the specification: the eight data
banks along the far edge in four facing pairs sharing one pin channel each,
both current-block buffers under pairs 1-2 and 5-6, the tag SRAMs at the
foot near the spine edge, and every signal pin on the spine edge. Timing is
at SS with scan flops stitched, clock gates, 5% derates and 35 ps of setup
uncertainty, on ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Units
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Cause and fix
   * - 1
     - 64
     - -45.1
     - -204.9
     - -26.7
     - 44,533
     - 7,546
     - The placer's own repair buffered ``scan_en`` with weak cells. Placement
       now takes the synthesis dont-use list, protects ``scan_en`` during
       global placement and gives it a tree of its own after stitching.
   * - 2
     - 64
     - -25.1
     - -372.1
     - -15.0
     - 46,396
     - 7,855
     - Worst path ``u_search_state.result_pointer`` to ``fresh``, about 40
       levels; the search state's slot logic was restructured.
   * - 3
     - 64
     - -20.6
     - -33.6
     - -10.8
     - 46,911
     - 7,997
     - ``me_sad_array`` quarter sums to ``cost_part``: a ripple of 14 full
       adders. Barring the full-adder cell gained 13.5 ps for 1,131 cells,
       so it stays allowed.
   * - 4
     - 32
     - +50.5
     - 0
     - -19.4
     - 39,364
     - 6,913
     - Array width set to 32 from the trial synthesis (sizing.rst).
   * - 5
     - 32
     - +63.8
     - 0
     - -19.0
     - 39,350
     - 6,911
     - Clock pin moved onto the M5 track grid. Commit 32437f0.

Placed utilization is 58.4% of the free core against 55.3% at the floorplan;
a trial global route ends with no overflow, its tightest spot at 119% of what
detailed routing can fill and 5.3% of the die above 100%. The hottest area is
the array between the two current-block buffers, where the bank outputs of
all four channel feet meet (``me_engine_placed_congestion.png``). The worst
paths after run 5 are the absolute-difference stage of ``me_sad_array``
(+63.8 ps) and ``fill_done_tag`` into the tag cache's partner register
(+72 ps). Hold is repaired at the clock tree step.

Top
---

The top was placed with eight engine abstracts written from the routed
engine (LEF, and SS, TT and FF models each from a session of its own).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
     - Cause and fix
   * - 1
     - place
     - stopped
     -
     -
     -
     -
     - The synchronizer ordering step was handed one flat chain instead of a
       list of chains.
   * - 2
     - place
     - +12.9
     - 0
     - +11.6
     - 0
     - 26,541
     - The scan-enable tree gave each buffer and its net one name, which the
       sign-off netlist reader refuses; the nets are renamed.
   * - 3
     - place
     - +38.6
     - 0
     - +11.4
     - 0
     - 26,530
     - Rows start 1.08 um inside the die, so that no M5 strap sticks out.
       Commit 1becb77.

The die is 753.84 x 379.08 um with 9.83 um channels and a 50.22 um spine.
The worst top path (+38.6 ps) is the pixel data register of the dispatcher
broadcast to engines 3 and 7, about 930 ps of repeated wire and no logic.
That arrival is well beyond the engine's own input budget of 470 ps; it
passes only because the engine's internal path from ``asg_pix_data`` is
short, so it stays an open point of the specification.

``signoff run --early`` on both placed DEFs passes lock, taps, constraints,
exceptions and SDC (SIGNOFF PARTIAL), and the top's crossing check passes
all nine crossings.
