Second release run, commit ``c2108c1``
======================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

This was to be the run of release 1.0, for revisions A and B:
``make signoff SIGNOFF_RELEASE=--release`` on a clean checkout of commit
``c2108c1``, with ``build/`` empty and nothing pending. It built the engine
and the top to GDS with the layout stages at six threads, ran every own check,
built revision B by its ECO on revision A's final engine, and ran the sign-off
command whole on all four runs at the release bars, which compare every
figure with ``runs/signoff.csv``. Those figures were written before, from the
same layouts, by runs with ``--record`` (named in the commit message of
``c2108c1``), since a release can't record. The run started at 13:28.

The run ended at 16:22, after 2 hours 53 minutes, with ``signoff: not
passed: revb-top-signoff``. Revision A is signed off at both levels with every
own check passing. Release 1.0 is not declared: revision B's top failed
mutants, and its run was stopped in DRC after 59 minutes so that revision A's
top could finish sooner.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - engine layout, synthesis to GDS and views
     - pass
     - 2.4 min
   * - engine, whole sign-off run
     - SIGNOFF PASS, 29 checks
     - 32.6 min
   * - top layout, synthesis to GDS
     - pass
     - 3.0 min
   * - top, whole sign-off run
     - SIGNOFF PASS, 30 checks
     - 138 min
   * - four-state reset on RTL, synthesized and final netlists
     - pass
     - under 1 min
   * - utilization, SLVT share, scan shift at both levels
     - pass
     - under 1 min each
   * - flat timing of the routed cluster, both modes, SS and FF
     - pass
     - 2.2 min
   * - engine port budgets on the routed cluster
     - pass
     - 1 min
   * - IR-drop split
     - pass, 1.85% (engine 0.62%, top 1.23%)
     - under 1 min
   * - revision B layout: patched sources, synthesis, ECO, views, top GDS
     - pass
     - 2.9 min
   * - revision B engine, whole sign-off run
     - SIGNOFF PASS, 29 checks
     - 33.3 min
   * - revision B top, whole sign-off run
     - mutants failed (24 of 30); stopped in DRC
     - 59 min

Engine, revision A
------------------

The engine's layout and figures are those of the release run of ``a2f0185``,
to the last digit.

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD pass 0.51587 % (at most 1), 3.25 mV at clkbuf_sram_u_array_path_g_bank_1_u_sram_u_macro (26.19, 77.49)
         drop/VSS pass 0.62254 % (at most 1), 3.92 mV at clkbuf_sram_u_array_path_g_bank_1_u_sram_u_macro (26.19, 77.76)
   PASS  mutants      2 of 2 items passed
         all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS me_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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

Top, revision A
---------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2521 s
   PASS  mutants      2 of 2 items passed, 3335 s
   PASS  drc          3 of 3 items passed, 8293 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS seacliff_me: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF (engine views)
     - +28.1 ps, +12.6 ps (the record runs' figures, from the same layout)
   * - static drop
     - 1.16% on VDD (7.30 mV), 1.23% on VSS (7.75 mV), against 2%
   * - power
     - 443.5 mW, each engine at 54.47 mW from its own run
   * - mutants
     - 26 of 30 and 14 of 20
   * - cells
     - 17,297 synthesized, 32,645 routed, 4,437 um\ :sup:`2`

Own checks
----------

.. code-block:: text

   reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   utilization PASS: 55.8% (7629 um2 of cells over 28151 um2 core less 14484 um2 macros, target 55%, band 52 to 58%)
   slvt PASS: me_engine 2.5% (1133 of 46027), seacliff_me 12.6% (4103 of 32645), limit 35% per level
   scan_shift PASS: me_engine, 2 chains of 5480 to 5480 flops, 256 bits through each
   scan_shift PASS: seacliff_me, 19 chains of 142 to 5480 flops, 256 bits through each
   flat_timing PASS: func slow, worst slack setup slow 33.3 ps, hold slow 35.7 ps, 716 drivers without parasitics
   flat_timing PASS: func fast, worst slack setup fast 201.3 ps, hold fast 14.3 ps, 716 drivers without parasitics
   port_budgets PASS: every engine port group within its budget
   ir_split PASS: me_engine 0.62%, seacliff_me 1.23%, sum 1.85%, limits 1%, 2% and 3% together

The reset check ran on the RTL, on the synthesized netlists and on the final
layouts' netlists. The port budget table of these layouts is
``doc/port_budgets.rst``: every group keeps at least 73.4 ps, the commands and
pixels at engine 3.

Revision B
----------

The ECO on the release engine added 258 cells, removed 240, resized 22 and
moved 10, and routed 482 nets again, as in its fourth run
(``runs/me_engine_eco.rst``).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 381 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  mutants      2 of 2 items passed, 1987 s
   PASS  goals        2 of 2 items passed, 0 s
         eco_cells_added_or_moved pass 268 (at most 300)
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS me_engine_revb

Setup is +23.5 ps at SS and hold +13.5 ps at FF, the drop 0.52% and 0.62%,
and mutants and coverage match revision A's (26 of 30, 19 of 20, 99.9% and
99.7%).

Revision B's top passed lock, size, structure, design, parasitics, equiv,
electrical, slack, corners, crossings, frozen (against revision A's routed
top), placement, grid, bench, rtl, macros, coverage, power, gatesim, clocks,
constrained, exceptions, sdc, routing, lvs and ir (1.16% and 1.23%), and
failed mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2652 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
         note: survivor 3 (all): build/revb/rtl/me_bank_arb.sv:105: '~defer' stuck at 1, in the logic of u_engine1.u_array_path.u_bank_arb.fill_write
         note: survivor 6 (all): build/revb/rtl/me_search_queue.sv:41: u_engine4.u_search_queue.op_id[0] stuck at 0 in 'slot_entry[i].id == op_id', ...
         note: survivor 16 (all): build/revb/rtl/me_counter.sv:30: bit 5 of 'value[31:16] + 16'(carry)' stuck at 0, ...
         note: survivor 17 (all): build/revb/rtl/me_fill_route.sv:162: bit 1 of 'held_age_q[e]' inverted in 'age == 8'hff', ...
         note: survivor 26 (all): build/revb/rtl/me_cand_gen.sv:297: u_engine3.u_cand_gen.queue_head_valid stuck at 1 in 'state == IDLE && queue_head_valid', ...
         note: survivor 32 (all): build/revb/rtl/me_cand_gen.sv:169: u_engine1.u_cand_gen.queue_update stuck at 0

Survivors 6, 16 and 26 survive revision A's draw too, which catches 26 of 30
with four others. Survivor 3 raises ``fill_done`` in every cycle that defers
beat 7, and no bench checked ``fill_done`` against the bank writes. Revision
B's cluster bench did so from commit ``0de8e7b`` on, through a check bound
into ``me_bank_arb``, which failed on an RTL copy with that mutant. That was
wrong twice over: the sign-off's mutants run on a flattened netlist, where the
bind finds no module, and the testbench must not reach inside the design. The
check was removed in ``d6642ce`` (``runs/revb_mutants.rst``). Survivor 17 changes the saturation of
the fill latency counter at 255 cycles, which no beat comes near (19 at
most), and survivor 32 stops the candidate generator's queue updates, which
the benches' results did not expose. Neither has a test yet, and
the mutants were not run again.

``make revb-checks`` (the four-state check and the scan shift simulation on
revision B's final engine, alone and in the frozen top) was not part of this
run's steps. It ran on the same layouts in the working build during the run, and
is a step of ``make signoff`` from commit ``66aa5ca`` on:

.. code-block:: text

   reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   scan_shift PASS: me_engine, 2 chains of 5480 to 5484 flops, 256 bits through each
   scan_shift PASS: seacliff_me, 19 chains of 142 to 5484 flops, 256 bits through each

Not run in the release
----------------------

CI (``make ci``), whose last trial was on commit ``c248bf9``, and ``make
handoff``, which built every view of both revisions from the same layouts
before the release run ended.
