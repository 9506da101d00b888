Release run of revision A
=========================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

The release run is ``make signoff SIGNOFF_RECORD=--record`` on a clean
checkout of commit ``a2f0185``, with ``build/`` empty. It built the engine and
the top to GDS with the layout stages at six threads, ran the sign-off command
whole on each level, and ran every own check. It recorded the whole runs'
figures in ``runs/signoff.csv``, since the outline, the port budgets and the
engine's own bench had moved every recorded figure, so record reads N/A in
both runs. The next whole runs compare against these figures. The run started
at 07:48 and ended at 10:08, after 2 hours 19 minutes, with
``signoff: not passed: top-signoff own-ir-split own-port-budgets``.

An earlier start of the same command on commit ``a0d9ca4`` was stopped after
its layouts and own checks, because the lock check of that checkout read a
stale copy of the locked limits beside the checkout, and because its whole
runs would have failed record on the figures of the first full pass. Its
layouts and own checks gave the same results as this run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - engine layout, synthesis to GDS and views
     - pass
     - 4.5 min
   * - engine, whole sign-off run
     - SIGNOFF PASS, 28 checks
     - 35.6 min
   * - top layout, synthesis to GDS
     - pass
     - 4.3 min
   * - top, whole sign-off run
     - SIGNOFF FAIL, 28 checks passed, IR failed
     - 99 min
   * - four-state reset on RTL, synthesized and final netlists
     - pass
     - under 1 min
   * - utilization, SLVT share, scan shift at both levels
     - pass
     - under 1 min each
   * - flat timing of the routed cluster, both modes, SS and FF
     - pass
     - 2.3 min
   * - IR-drop split
     - fail, 4.86% against 3% (engine 0.62%, top 4.24%)
     - under 1 min
   * - engine port budgets on the routed cluster
     - fail, two groups over
     - 1 min

Engine
------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 376 s
   PASS  clocks       10 of 10 items passed, 1827 s
   PASS  power        3 of 3 items passed, 1882 s
   PASS  ir           2 of 2 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 2006 s
   PASS  mutants      2 of 2 items passed, 2124 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS me_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF
     - +41.5 ps, +13.5 ps
   * - port register skew
     - 12.3 ps of 58.8
   * - die, cells
     - 28,881 um\ :sup:`2`, 34,623 synthesized and 46,027 routed
   * - power on the engine's workload, IR drop
     - 54.5 mW, 0.52% on VDD and 0.62% on VSS
   * - coverage, mutants
     - 99.9% of lines and 99.7% of branches, 26 of 30 and 19 of 20
   * - DRC
     - no marker outside the stock rules on 62 of 306 windows

The DRC windows of this run held the pin edges of banks 0 and 7 and of both
current-block buffers (``scripts/drc_windows.py``). Bank 7's edge, where the
top's first whole run found the markers, is clean. Three draws on the first
layout with the grid rule had held banks 0, 2, 3 and 4 and both buffers, and
the edges of banks 1, 5 and 6 have not been inside a checked window. Further
draws were stopped to leave the cores to the top's run, and this stays open.

Top
---

The top's run passed every check but IR drop, DRC on 608 of the die's 3,040
windows, levels (the engine's PASS on this GDS and RTL) and the locked goals
(search rate 3.32 M/s, fill bound 3 cycles, die 300,830 um\ :sup:`2`) among
them. Its timing is judged through the engine's timing models.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 285 s
   PASS  gatesim      22 of 22 items passed, 742 s
   PASS  power        4 of 4 items passed, 778 s
   PASS  clocks       16 of 16 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 1618 s
   PASS  lvs          7 of 7 items passed, 1788 s
   FAIL  ir           0 of 2 items passed, 1890 s
         fail drop/VDD: 4.2073 % (at most 2), 26.5 mV at u_engine1 (284.094, 306.537)
         fail drop/VSS: 4.2406 % (at most 2), 26.7 mV at u_engine4 (98.334, 92.907)
   PASS  drc          3 of 3 items passed, 5930 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL seacliff_me (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF (func)
     - +95.9 ps, +9.3 ps
   * - setup at SS, hold at FF (shift)
     - +394.4 ps, +9.3 ps
   * - mutants
     - 26 of 30, 14 of 20 in control logic
   * - cells
     - 17,105 synthesized, 34,572 routed
   * - power on the cluster's workload
     - 443.7 mW, the eight engines at 54.5 mW each from the engine's run

The IR drop is new. In the first pass the engine's run was not PASS, so the
top's run counted no engine power (0 mW of macros, 7.7 mW in all) and read
0.53%. With the engine signed off, each engine's power enters the top's grid
at one node at the engine's centre. The worst nodes are those centres, worst
in the columns whose centre lies farthest from the nearest M7 strap. A trial
with the M7 straps over the engines every 10 um instead of 20 um read 3.19%
and 3.22%, so denser straps alone do not close it.

The top's hold at FF is 0.6 ps below the first pass's +9.9 ps.

Own checks
----------

.. code-block:: text

   reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   scan_shift PASS: me_engine, 2 chains of 5480 to 5480 flops, 256 bits through each
   scan_shift PASS: seacliff_me, 19 chains of 142 to 5480 flops, 256 bits through each
   slvt PASS: me_engine 2.5% (1133 of 46027), seacliff_me 14.7% (5091 of 34572), limit 35% per level
   utilization PASS: 55.8% (7629 um2 of cells over 28151 um2 core less 14484 um2 macros, target 55%, band 52 to 58%)
   flat_timing PASS: func slow, worst slack setup slow 78.3 ps, hold slow 21.0 ps, 717 drivers without parasitics
   flat_timing PASS: func fast, worst slack setup fast 219.4 ps, hold fast 10.3 ps, 717 drivers without parasitics
   port_budgets FAIL: 6 groups on 8 engines, 2 over budget (fill_*; req_*, res_*)

The port budget table of these layouts is ``doc/port_budgets.rst``: fills
reach 753.7 ps against 750 at engine 4, and results 608.7 ps against 580 at
engine 3. ``runs/port_budgets.rst`` gives the attempts and the cause.
