Engine: SRAM clock branches off the register tree
=================================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

In the second and third runs the SRAM clock buffers hung straight on the
register tree, four bank branches on one net of its second level. Those
long loads slowed that net's subtree, and the registers' arrivals spread from
28 ps in the first run to 45 to 49 ps. We now give each SRAM branch a tap
buffer (BUFx12f) placed at the driver of the net it taps, so that the tree
sees one short stub a branch. The branch from the tap to the pin buffer runs
on wide M5, and the tap climbs to the tree's root where the SRAM needs it,
since the root now carries only stubs. The wide rule was also taken off M4:
in a trial a 0.12 um M4 wire touched a tag SRAM's clock pin obstruction, and
the finish stage stopped on the router's short marker.

.. list-table:: Register arrivals by second-level subtree (extracted, SS, ps)
   :header-rows: 1

   * - Subtree
     - Third run
     - This run
   * - ``clknet_2_0_0`` (four bank branches before)
     - 195 to 246
     - 217 to 242
   * - ``clknet_2_1_0``
     - 203 to 236
     - 212 to 233
   * - ``clknet_2_2_0``
     - 197 to 219
     - 208 to 229
   * - ``clknet_leaf_0``
     - 197 to 218
     - 211 to 233

.. list-table:: SRAM clocks (extracted, SS unless noted)
   :header-rows: 1

   * - SRAMs
     - Slew, third run (ps)
     - Slew, this run (ps)
     - Lead, third run (ps)
     - Lead, this run (ps)
   * - data banks
     - 45 to 49
     - 44 to 46
     - 30 to 64
     - 49 to 75
   * - data banks at TT
     - 37 to 41
     - 36 to 39
     - 14 to 44
     - 31 to 55
   * - current-block buffers
     - 36 to 47
     - 34 to 36
     - 65 to 78
     - 84 to 93
   * - tag SRAMs
     - 25 to 28
     - 25 to 28
     - 70 to 83
     - 86 to 91

The mean register latency rose from 212 to 224 ps, because the twelve stubs
load the root net. Port budgets count from the mean arrival, so this costs
nothing at the ports.

The whole run took 65 minutes and ends open, on the two items of the pending
list (the drop at the tag SRAMs and the mutants). Every other check passed:

.. code-block:: text

   PASS  clocks   port_skew/func/SS/core_clk 0.013293 ns (at most 0.0588); slew/func/TT 37.06 ps (at most 60)
   PASS  slack    setup/func/SS 0.093769 ns; hold/func/FF 0.005101 ns
   PASS  drc      gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   SIGNOFF OPEN me_engine (not signed off): 25 passed; open: mutants, ir

.. list-table:: Sign-off figures, third run and this run
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - register clock skew
     - 48.6 ps
     - 30.8 ps
   * - port register skew (limit 58.8)
     - 28.4 ps
     - 13.3 ps
   * - largest register clock slew at TT (limit 60)
     - 39.2 ps
     - 37.1 ps
   * - setup slack at SS
     - +76.4 ps
     - +93.8 ps
   * - hold slack at FF
     - +4.7 ps
     - +5.1 ps
   * - cells placed
     - 44,007
     - 44,290
   * - cell area
     - 7,417.1 um2
     - 7,444.0 um2

The drop at the tag SRAMs is still 8.11 mV (1.29%) on VDD. The M5 straps,
5.4 um apart, cross each 6.08 um wide tag SRAM near its edge, and the
current reaches them over about 2.2 um of the macro's thin M4 supply pins.
The next worst node in the engine reads 4.2 mV. The remedy is denser M5
straps over the two tag SRAMs in the power grid, which this run did not
try.
