Top: first clock tree and global route
======================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

The first clock tree of the top allows for the engines' own insertion: the
engine's SS model gives 245.45 ps from its clock pin to its registers, and the
tree feeds the engine clock pins 229 to 245 ps ahead of the top's registers.
At SS the 5,203 core registers of the top arrive between 511 and 536 ps, and
the ring tree has 1.1 ps of skew. Routing was then tried as far as global
route. Nothing was detailed-routed, and the sign-off command did not run on
this layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cells
     - Area (um2)
   * - placed, ideal clocks
     - +38.6 / 0
     - +11.4
     - 0 (trial)
     - 26,530
     - 3,933
   * - clock tree
     - -97.1 / -427.7
     - -61.7 (SS), -51.9 (FF)
     - 23
     - 26,601
     - 3,962
   * - clock tree, fabric fence twice as wide (tried, removed)
     - -97.1 / -402.8
     - +10.5
     - 602 to 608
     - 27,408
     - 4,027

Causes, read from the paths and the congestion report:

- Setup fails only from the engines' ``scan_out`` pins to the top's scan
  ports (71 to 97 ps at the outer engines). The engine model gives 607 ps from
  its clock pin to ``scan_out``, and the functional bound on the scan ports
  counts that launch latency but allows none at capture, leaving 248 ps for
  about 490 um of wire. The bound needs ``-ignore_clock_latency``, as the
  reset bounds have.
- Hold fails at the fabric capture registers (``fab_fill_data`` to
  ``u_fill_route.capture_data_q``, -61.7 ps at SS). The minimum input delay of
  0 counts from the mean arrival, and the 5% derates on a 500 ps tree take
  about 50 ps from it. Repair found no room for delay cells in the fabric
  fence (219 um2 of cells in 216 um2).
- Widening the fence mended hold but raised overflow from 23 to about 600,
  horizontal, in the middle channel (x 360 to 390 um, y 250 to 368 um), which
  about 1,100 nets cross beside 2,182 cells. The fence was put back.

Next: the bound on the scan ports, a fence sized for its hold cells with the
middle channel's north part kept free of logic, and the fabric buses steered
onto M7 over the engines as the plan intends.
