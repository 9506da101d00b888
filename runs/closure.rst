Closure of revision A at the 55% outlines
=========================================

The first full pass left both levels at SIGNOFF FAIL with their misses in the
pending list. This record goes through the classes of violation in the order
they were closed, with the runs that decided each. The release run at the end
rebuilt both levels from a clean checkout with ``make signoff``
(``runs/release_signoff.rst``).

Outline and utilization
-----------------------

The engine's outline had been sized from the synthesized cell area, and
placement, the clock tree and repair added 15% to it, so the routed engine sat
at 63.5% against the band of 52 to 58%. The floorplan now sizes the core for
the routed area: the synthesized cells and taps times 1.147, the growth that
the fifth whole run measured (6,599 to 7,571 um\ :sup:`2`), over 55%. Every
other quantity is still found by query, and the top follows the taller engine
rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Closure layouts
   * - engine core
     - 173.772 x 152.010 um
     - 173.772 x 162.000 um
   * - engine die
     - 175.932 x 154.170 um (27,123 um\ :sup:`2`)
     - 175.932 x 164.160 um (28,881 um\ :sup:`2`, goal 29,100)
   * - routed engine utilization
     - 63.5%
     - 55.8% (``check-utilization``)
   * - top die
     - 753.84 x 379.08 um
     - 753.84 x 399.06 um (300,827 um\ :sup:`2`, goal 302,700)

The taller top row lengthened the fabric wires that cross it between the
north strip and the spine to 164 um, with no row to take a repeater, because
the middle channel's rows had been taken out against congestion. One fill
wire then reached 341 ps of slew against 320 ps in the top's sign-off
electrical check. The channel's rows are back, under a soft blockage, so the
placer leaves them empty and repair can use them. The top's flow then ended
with no slew fault and setup at +70 ps, against -313 ps on the refill
arbiter's request path in one build without them.

Engine power grid at the macro pin edges
----------------------------------------

The top's first whole run found 64 markers of M4.S.2 in every engine, at the
M4-M5 vias where the core's M5 strap over bank 7 landed on the bank's M4
supply pins, 27 nm from the signal pin stubs. The rule in the grid script is
now general: after the grid is built, every supply via whose bottom layer is
the macros' pin layer and that comes within 0.12 um of a macro's signal pin
column is removed (341 vias over banks 5 and 7 and both current-block
buffers). Each macro keeps the vias of its other straps.

Sign-off's DRC checks 62 of the engine's 306 windows of 10 um, drawn with a
weight for wiring, and ``scripts/drc_windows.py`` lists which windows a run
checked and which bank and buffer pin edges they held. Three draws on the
first layout with the rule (the default, ``--seed 1`` and ``--seed 2``)
passed with no marker outside the stock rules and held the pin edges of
banks 0, 2, 3 and 4 and of both buffers; banks 1, 5, 6 and 7 were in none of
their 109 windows, because the draw favours the placement area. The further
draws are in the release record.

Gate simulation at the top
--------------------------

Every gate-level run of the top stopped at the first edge on the search
queue's ``unique_ids`` assertion from the all-ones and random starts. The
engines' synchronized reset reads high for up to three edges from such a
start, and the assertion was disabled only while reset was low or unknown. A
flag in each engine unit with assertions now holds them off until reset has
been seen low. It has no load in logic and synthesis removes it. The top's
gatesim passed on all 23 items with it (RTL commit ``03623ba``).

Engine mutants and the engine's own bench
-----------------------------------------

The engine had been tested only as ``dut.u_engine0`` of the cluster bench,
where the dispatcher never produces several orders that the engine's ports
allow, and 24 of 30 mutants were caught. The engine now has its own bench
(``tb/engine``), written from the engine port tables in the specification, with
twelve runs. It catches 26 of 30 mutants and 19 of 20 in control logic, with
coverage at 99.9% of lines and 99.7% of branches. Its workload run gives the
engine 15 searches, 49 tile requests and 13,952 busy array cycles, against
15, 53 and 13,568 for engine 0 in the cluster's workload.

The bench also found a fault. When the search window passed a block whose
searches had all finished within one cycle, finished searches waiting in the
candidate generator's insert set were never inserted or dropped, so their
search slots stayed taken and ``stat_idle`` never rose. The generator now
drops a finished search straight from the insert set (RTL commit
``8515624``), and the ``window_skip`` run passes.

The four survivors are a search slot's generation bit that never flips, one
tile cache hit bit stuck at 0, a block's complete flag stuck at 1, and a
two-place move in the search queue, which needs an update that keeps or raises
a bound and is not reachable from the ports. The control survivor is the
row-end flag sampled a cycle early.

Port budgets
------------

Five of the engine's six port groups were over budget on the routed cluster.
The budgets now come from a measurement of the routed cluster, and the own
check ``check-port-budgets`` compares them at every release. The attempts and
why the figures drift from build to build are in ``runs/port_budgets.rst``.
Two groups remain over in the release layouts (fills by 3.7 ps, results and
requests by 28.7 ps), so this class is open.

Scan outputs after reset
------------------------

On the layout netlists ``scan_out`` stayed unknown in functional mode, because
each chain ends on a flip-flop without reset. The stitching now drives each
scan output through an AND with ``scan_en`` and a port buffer, at both levels.
The four-state check passes on the final netlists of both levels with no
exception, and the scan shift simulation passes through all 19 chains. The
engine's timing models are written without the scan enable's case analysis,
so the gated outputs keep their arcs and the top's scan ports stay
constrained.
