Closure of revision A at the 55% outlines
=========================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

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
their 109 windows, because the draw favours the placement area. On the
release engine, rebuilt identically in a later session, the default draw of
its whole run and the draws ``--seed 7`` and ``--seed 4`` (each ``signoff run
signoff/me_engine.toml --only drc --seed N``) passed with no marker outside
the stock rules, and between them held every pin edge. Seeds 3 to 10 were
started only until their windows were drawn, and seeds 7 and 4 were run
because they held the edges still missing:

.. code-block:: text

   122 distinct windows checked over 3 draws
   u_array_path.g_bank[0].u_sram.u_macro        2  me_engine:(1,10) drc_seed4:(1,16)
   u_array_path.g_bank[1].u_sram.u_macro        2  drc_seed7:(2,8) drc_seed4:(2,9)
   u_array_path.g_bank[2].u_sram.u_macro        2  drc_seed4:(6,9) drc_seed4:(6,14)
   u_array_path.g_bank[3].u_sram.u_macro        1  drc_seed4:(7,8)
   u_array_path.g_bank[4].u_sram.u_macro        1  drc_seed7:(10,9)
   u_array_path.g_bank[5].u_sram.u_macro        2  drc_seed7:(11,12) drc_seed4:(11,8)
   u_array_path.g_bank[6].u_sram.u_macro        1  drc_seed7:(15,8)
   u_array_path.g_bank[7].u_sram.u_macro        1  me_engine:(16,8)
   u_array_path.u_cur_buf.g_buffer[0]...        4  me_engine:(6,6) me_engine:(6,5) drc_seed7:(6,4) drc_seed4:(6,4)
   u_array_path.u_cur_buf.g_buffer[1]...        5  me_engine:(11,5) me_engine:(11,4) drc_seed7:(11,6) ...
   drc_windows: 10 of 10 pin edges inside a checked window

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
why the figures drifted from build to build are in ``runs/port_budgets.rst``.
Two groups stayed over in the layouts of ``a2f0185`` (fills by 3.7 ps,
results and requests by 28.7 ps), because the top's layout was timed with the
engine's real timing models and not with its budgets. The top's synthesis
and layout now time the engines with a budget model, whose arcs put every
port group at its budget less 10 ps, and every group then kept 73 ps or more.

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

Static drop at the top
----------------------

With the engine signed off, the top's drop check counted each engine's
54.5 mW and read 4.21% against the top's 2%. The check feeds a hardened
block's power into the middle of each of its supply pin shapes, and the
engine's abstract gave each M6 strap as one shape across the engine, so all
of an engine's current entered on one line down its middle and ran up to 12 um
along 0.288 um straps. The abstract now gives each strap as pieces of at most
10 um, the same metal, and a trial read 1.16% on VDD and 1.23% on VSS
(``runs/top_ir.rst``).

Hold at the top
---------------

The top's layout with the budget model read +6.5 ps of hold at FF in sign-off,
on ``core_rst_n`` into its synchronizer in shift mode, against the +9.9 ps
of the first pass. The flow switched modes by reading the other mode's
constraints over the first, and read_sdc kept functional mode's hold cut on
the reset ports, so shift mode's repair never saw that path. The flow now
takes back each mode's port exceptions before the other's constraints, and
mends hold on extracted wires in both modes, every end under 12 ps to 14 ps.
Sign-off then read +12.6 ps.

