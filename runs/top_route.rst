Top: routing to GDS
===================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

The top now goes from placement through the clock tree, routing and finish to
a GDS with the engines' layout merged in. Global routing ends with no
overflow, the router leaves no violation, and the sign-off command's slack,
clocks and electrical checks pass on the final DEF. The engine views and GDS
were held fixed for all the runs below.

Causes and fixes
----------------

The first clock tree missed setup only from the engines' ``scan_out`` pins to
the top's scan ports. The functional bound on the scan ports now leaves clock
latency out, as the reset bounds do, because the engine's model already
counts its own tree into the arc to ``scan_out``. Those paths now have 190 ps
and more to spare.

The overflow in the top row's middle channel came from cells placed in it:
the fill skid, the buffers that port buffering had added to the fabric
ports, and repair buffers, about 2,350 cells in all. The channel is only
9.8 um wide and the engines block M1 to M6 on both sides, so these cells had
almost no horizontal tracks. We took the channel's rows out, which keeps it free of
logic, and the port buffers of the fabric ports now join the fence. The
router then runs most of the fabric buses on M7 over ``u_engine1`` and
``u_engine2``. Of the 357 nets between the north strip and the spine, 42 mm
of vertical wire over the top row is on M7, 32 mm of it over the engines, and
13 mm is on M3 and M5 in the channel.

The fence also had no room for the hold cells of the fabric inputs. It is now
sized for the port stage plus five of the smallest buffers on every fabric
input, which gives 45.8 um (x 353.8 to 399.6 um). The hold repair placed
seven buffers on the worst inputs, and with them the tightest setup path of
the top is now a fabric input:

.. code-block:: text

   Startpoint: fab_fill_data[29] (input port clocked by core_clk)
   Endpoint: u_fill_route.capture_data_q[29]$_DFF_P_
                         765.0 1247.4 v input external delay
        1    1.0   12.7   31.7 1281.1 v input9118/Y (BUFx2_ASAP7_75t_R)
        1    0.6   10.8   29.2 1310.3 v hold13000/Y (BUFx2_ASAP7_75t_R)
        ...
        1    1.1   16.2   42.0 1519.6 v hold13005/Y (BUFx4_ASAP7_75t_R)
                               18.8   slack (MET)

Two placements on the way decided where the skid goes. With the skid fenced
into the north strip, the placer split its read mux between the strip and
the spine, and paths crossed the top row up to four times. With the mux
fenced too, setup still missed by 2 ns, because the skid's load enable comes
from the engines' ``fill_ready`` late in the cycle and had to reach 512 flops
190 um away. The skid therefore stays in the spine beside the spine stage.
The fence holds the capture and request registers, the ``fab_fill_ready``
register, their port buffers and the logic that they alone drive, so that
only the captured beat, the request and a few handshake wires cross the top
row.

The first routed top failed the electrical check on one net:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 10 pins over; worst _29367_/B2 0.327 ns (at most 0.32)

An inverter behind ``scan_mode`` drove nine loads over 50 um of the spine.
The net is constant under case analysis in both modes, so repair never
looked at it, while sign-off checks its slew anyway. Design repair at
placement and routing, and the fault count after detailed routing, now run
with the test inputs free.

Runs
----

Setup is at the slow corner. The flow's hold figure is the worse of the two
corners that it loads, and overflow is that of the stage's last global route,
or of the trial route at placement. Placement timing is on ideal clocks,
before timing repair.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first tree
     - -97.1 / -427.7
     - -61.7
     - 23
     - not routed
     - 26,601
     - 3,962
   * - fence twice as wide, tree
     - -97.1 / -402.8
     - +10.5
     - 602 to 608
     - not routed
     - 27,408
     - 4,027
   * - skid fenced, placed
     - -2,815.4 / -1,132,436
     - +9.4
     - 5,404
     - stopped
     - 29,440
     - 4,222
   * - skid and its mux fenced, placed
     - -2,028.1 / -605,142
     - +9.4
     - 2,735
     - stopped
     - 29,092
     - 4,197
   * - skid in the spine, placed
     - -162.9 / -9,026
     - +9.2
     - 0
     -
     - 26,968
     - 3,989
   * - same, tree
     - +35.8 / 0
     - +10.1
     - 0
     -
     - 29,456
     - 4,284
   * - same, finished
     - +32.4 / 0
     - +6.8
     - 0
     - 0
     - 32,734
     - 4,481
   * - test inputs free, finished
     - +18.8 / 0
     - +5.9
     - 0
     - 0
     - 33,603
     - 4,540

The sign-off command ran its slack, clocks and electrical checks on the two
finished layouts (setup at SS, hold at FF, on its own extraction):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - Register skew (ps)
     - Port skew (ps)
     - Electrical
   * - skid in the spine
     - +32.3
     - +4.8
     - 39.5
     - 26.8
     - 10 pins over the slew limit
   * - test inputs free
     - +18.5
     - +3.3
     - 41.0
     - 26.1
     - passed

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 327 s
   PASS  slack        36 of 36 items passed, 328 s
           note: timed by the project's Liberty views as given, not flat: me_engine
   PASS  clocks       16 of 16 items passed, 941 s
   figures: period_ns=1.176 setup_slack_ns=0.018507 hold_slack_ns=0.003333

The last build took 3 minutes from placement to GDS on four threads, with
detailed routing on eight, and the three checks took 16 minutes. The worst
setup path is the fabric input above. The worst hold path is ``core_rst_n``
to the first flop of its synchronizer in shift mode (+3.3 ps at FF), and in
functional mode hold is +5.2 ps at FF.

.. figure:: top_route_placed.png

   The placed top, drawn by ``make images`` and reduced to 800 pixels. The
   top row's middle channel has no rows.

.. figure:: top_route_congestion.png

   Congestion of the trial global route on the placed top.

What was not run
----------------

Only the slack, clocks and electrical checks ran on this layout. DRC, LVS,
antennas, the power grid, IR drop, equivalence and the rest of the sign-off
command did not run, and the router's own DRC and antenna checks in the
finish stage are the only layout checks so far. Timing takes the engines by
their Liberty views, not flat. The figures rest on the fixed engine views
and GDS, and change when the engine is rebuilt.
