Engine: power grid over the tag SRAMs, the channel feet and hold margin
=======================================================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

The fourth whole run left the engine's static drop over its 1% share, and
all of it sat in the two tag SRAMs:

.. code-block:: text

   FAIL  ir   drop/VDD: 1.287 % (at most 1), 8.11 mV at u_tile_cache.g_tags[1].u_sram.u_macro (91.006, 11.52)
              drop/VSS: 1.179 % (at most 1), 7.43 mV at u_tile_cache.g_tags[1].u_sram.u_macro (91.006, 11.52)

Each tag SRAM draws 2.6 mW in the workload, and the drop analysis feeds that
current into the middle of each of its fourteen M4 supply pins. The core's
M5 straps are 5.4 um apart, so a 6.08 um wide tag SRAM met one strap of
each net, 2.4 um from its middle. The current then ran over 2.4 um of M4
pin 0.096 um wide, about 12 ohms, before it reached a via. The report's
branch currents show it: 0.41 mA from (91.006, 6.528) along M4 to the strap
at x = 93.372 um, on every pin of the macro.

The tag SRAMs now have a macro grid of their own, with M5 straps 0.12 um
wide and 1.08 um apart for each net, the VDD strap over the middle of the
macro, and M4-M5 and M5-M6 connections. The vias are the same as those of
the core grid. The grid's halo is 1 um at the sides and 0.5 um above and
below, because a 1 um halo cut the core straps short of the first row above
the macros and left that row's rail with no via up. The bank and
current-block buffer grids are unchanged.

Sign-off's drop check alone, on the first build with the new grid, showed
the tag SRAMs at 1.6 mV and a new worst place:

.. code-block:: text

   fail drop/VDD: 1.0152 % (at most 1), 6.4 mV at load_slew7730 (19.359, 68.31)
   fail drop/VSS: 1.0014 % (at most 1), 6.31 mV at rebuffer1034 (156.897, 68.58)

Both lie in the three rows inside the banks' 1 um halo, at the foot of a
pin channel. The banks' halo removes those rows under the banks and the
current-block buffers' halo removes them further on, so at each channel
foot they are 8 um long and cross only one M5 strap of each net. Every
cell there hangs on one via stack. Outside that band the worst nodes read
3.95 mV on VDD and 3.53 mV on VSS. We now put a placement blockage over the
band at each channel foot, between its end caps. Taking the rows out
instead changed the number of taps, and the pin placer then moved pins on
the spine edge, which the top's floorplan depends on. With the blockage the
outline and every pin stay where they were.

Hold at the fast corner was +5.1 ps. Flat timing of a hierarchy can read
hold inside a block 4 to 6 ps worse than the block alone, so the routing
stage now mends every end with less than 12 ps on extracted wires, to
14 ps, and reads the parasitics into both corners. A margin of 14 ps at the
tree step instead was tried first, and it inserted 4,177 hold buffers at
2,815 ends, against 2,414 at 10 ps. In the final build the round on
extracted wires took hold from 10.1 to 13.3 ps:

.. code-block:: text

   detailed route: hold 10.1 ps, 0 slew and capacitance faults
   [INFO RSZ-0046] Found 202 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 827 hold buffers.
   repair round: 929 nets routed again
   routed     setup_wns    123.7 ps  tns        0.0 ps  hold_wns    13.3 ps  cells  45181

The fifth whole run took 73 minutes, after a build of six minutes from the
floorplan to the views. The drop and every layout and timing check passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2855 s
   PASS  slack        36 of 36 items passed, 2280 s
   PASS  structure    7 of 7 items passed, 70 s
   OPEN  mutants      1 of 2 items passed, 4356 s
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.133, recorded as 0.093769 (within 0.0235)
   SIGNOFF FAIL me_engine (not signed off): 26 passed; failed: record; open: mutants

The drop analysis reads 5.75 mV (0.91%) on VDD at an end cap at
(149.094, 67.77) and 5.44 mV (0.86%) on VSS at (26.703, 67.5), both in the
first row below the blocked band. That leaves 0.55 mV against the engine's
share, so the channel feet are where the grid needs more straps if the
array's power grows. The tag SRAMs read about 2 mV. The structure check
found the 42 constant request bits and 13 unread command bits and no
others, which confirms the allowances in the engine's configuration. The
only failure is the record of the run's figures, because setup gained
39 ps against the figures of the fourth run. Those figures were renewed
with the timing checks alone after the run. The mutants check, which
belongs to the bench, caught 24 of 30 (80%, at least 85 needed).

.. list-table:: Fourth and fifth whole runs (sign-off figures unless noted)
   :header-rows: 1

   * - Figure
     - Fourth run
     - This run
   * - drop on VDD
     - 8.11 mV (1.287%)
     - 5.75 mV (0.91%)
   * - drop on VSS
     - 7.43 mV (1.179%)
     - 5.44 mV (0.86%)
   * - setup slack at SS
     - +93.8 ps
     - +133.0 ps
   * - hold slack at FF
     - +5.1 ps
     - +12.2 ps
   * - port register skew at SS (limit 58.8)
     - 13.3 ps
     - 15.2 ps
   * - spread of register clock arrivals at SS (the layout's own extraction)
     - 30.8 ps
     - 36.0 ps
   * - largest register clock slew at TT (limit 60)
     - 37.1 ps
     - 39.8 ps
   * - cells placed
     - 44,290
     - 45,181
   * - cell area
     - 7,444.0 um2
     - 7,516.0 um2
   * - utilization after routing (the project's check)
     - 62.9%
     - 63.5%

The hold buffers of the round on extracted wires cost 0.6 points of
utilization, which stays open against the specification's 55%. Flat timing
of the cluster was not run, since the top is not routed, so the hold margin
is not yet confirmed there. The top is being built from the engine's views
of the fourth run. The pins and the outline did not change, and the mean
clock arrival at the port registers moved by 0.5 ps (203.7 against
203.2 ps at SS), but the netlist did change, so the top needs the new views
before its own sign-off.
