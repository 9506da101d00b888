Top: first whole sign-off
=========================

The run ended ``SIGNOFF FAIL seacliff_me (not signed off): 24 passed; failed:
gatesim, drc, levels, record; open: mutants, goals``. It took 2 hours 50
minutes, most of it in DRC.

This is the first whole sign-off run of the cluster, ``seacliff_me``, with
the eight engines of the engine's fifth whole run merged into its GDS and
timed through their views. The top was rebuilt by make from synthesis to GDS
in the main build (flow of commit ``be42ae4``, RTL of the freeze) before the
run, and the command ran every check with six cores.

.. list-table:: Checks
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, design, structure, placement, equiv, crossings, grid, rtl,
       parasitics, electrical, slack, corners, macros, power, bench,
       coverage, clocks, constrained, exceptions, sdc, lvs, routing, ir
   * - fail
     - gatesim, drc, levels, record
   * - open (on the pending list)
     - mutants (23 of 30 with the bench as it stood when the run started),
       goals (search rate at 32 units)
   * - not applicable
     - frozen, rebuilt, faults, antenna (the kit has no antenna rules)

Timing through the engine views, extracted, with 5% derates:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - func
     - +67.4
     - +9.9
   * - shift
     - +436.2
     - +9.9

.. code-block:: text

   Startpoint: fab_fill_data[14] (input port clocked by core_clk)
   Endpoint: u_fill_route.capture_data_q[14]$_DFF_P_
                                 0.7650    1.2531 v input external delay
                                           0.0674   slack (MET)

Static drop is 0.53% on VDD and 0.49% on VSS against the top's 2% share,
fed at the M9 pin shapes, so with the engine's 0.91% the two levels add up
to 1.44% against 3%.

DRC
---

The deck ran on 578 of the die's 2,888 windows and found one rule broken:

.. code-block:: text

   fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' at (354.31, 363.26),
        (354.28, 363.26), (725.80, 340.22) and 61 more; stock blocks have none

Every marker lies inside an engine, at 158.2 um from the engine's west edge
(in its own coordinates) and every 2.3 um up the bank row. That is the M5
strap of the bank macro grid over bank 7, whose M4-M5 vias (``VIA45`` at
x = 158.206 um, one every 0.768 um) stand beside the bank's M4 pins. The
engine's own sign-off runs passed DRC because the deck ran on 58 of the
engine's 288 windows, and none of them held that strap. The fix is in the
engine's grid: keep the bank grid's straps clear of the pin edge, then check
the engine over those windows (``--seed``) before the next top run.

Levels and record
-----------------

``levels`` needs the engine's own whole run to say PASS on this GDS and
RTL. The engine's fifth run ended FAIL on its record check alone, with
mutants open, so the top cannot pass it yet. ``record`` failed because
``runs/signoff.csv`` had no row for the top; a slack, placement and routing
run with ``--record`` wrote them after this run.

Gate simulation
---------------

Every bench run failed on the gate netlists, at the first clock edge and in
the same place:

.. code-block:: text

   fail synth/test=workload: fails from ones: %Error: me_search_queue.sv:201:
        Assertion failed in seacliff_tb.dut.u_u_engine0.u_search_queue.unique_ids:
        an id is held in two slots
   fail final/test=workload: fails from seed1, seed2, seed3, ones: ...
        u_engine5.u_search_queue.unique_ids ...

At the top the engines are simulated as their RTL, assertions included,
while the top's own registers start from ones or from random values. The
engine's synchronized reset then reads high for up to three edges before the
reset input reaches it, and the search queue's integrity assertions, which
are disabled only while that reset is low or unknown, judge the random start
state of the queue. In the engine's own gate runs the engine is a netlist
without assertions, and in the RTL runs every register starts unknown, so
neither run meets this. The design resets correctly in all of these runs (the
four-state reset check passes on RTL and synthesized netlists). The fix is
to hold the assertions off until the queue's reset has been seen low, which
changes ``rtl/me_search_queue.sv`` after the freeze. It is the next work,
with this report as its reason.

Mutants
-------

The run drew its mutants with the bench as it stood when it started, part-way
through the bench changes of commit ``1bad55a``, and caught 23 of 30. The
committed bench catches 26 of 30 at this level, and the check passes in CI.
