Release 1.0, commit ``05d61e4``
===============================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

Release 1.0 is the run ``make signoff SIGNOFF_RELEASE=--release`` on a clean
checkout of commit ``05d61e4``, with ``build/`` empty. It built the engine and
the top to GDS with the layout stages at six threads, ran every own check,
built revision B by its ECO on revision A's final engine, and ran the sign-off
command whole on all four configurations. Three of them have nothing pending
and ran at the release bars, which compare every figure with
``runs/signoff.csv``. Revision B's top has a pending row (its mutants), so it
ran without ``--release``, and its best verdict is OPEN. The run started at
18:23 and ended at 21:16, after 2 hours 53 minutes.

All four layouts are those of the second release run (``c2108c1``), to the
last byte of their DEF files.

Two earlier starts were stopped. The first, of ``c5b6d67``, was stopped after
22 minutes to take in ``test=bound_order``. The second, of ``c043e2f``, was
stopped after an hour, because the new ``make revb-checks`` step, run at the
default thread count, counted revision A's engine as changed, built it again
beside its own sign-off run and removed its GDS, so that the top's power and
drop checks could not run. Commit ``05d61e4`` passes the layouts' thread count
to that step.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - engine layout, synthesis to GDS and views
     - pass
     - 2.9 min
   * - engine, whole sign-off run at the release bars
     - SIGNOFF PASS, 29 checks
     - 29.9 min
   * - top layout, synthesis to GDS
     - pass
     - 3.9 min
   * - top, whole sign-off run at the release bars
     - SIGNOFF PASS, 30 checks
     - 132 min
   * - four-state reset on RTL, synthesized and final netlists
     - pass
     - under 1 min
   * - utilization, SLVT share, scan shift at both levels
     - pass
     - under 1 min each
   * - flat timing of the routed cluster, both modes, SS and FF
     - pass
     - 2.5 min
   * - engine port budgets on the routed cluster
     - pass
     - 1.1 min
   * - IR-drop split
     - pass, 1.85% (engine 0.62%, top 1.23%)
     - under 1 min
   * - revision B layout: patched sources, synthesis, ECO, views, top GDS
     - pass
     - 3.1 min
   * - revision B, four-state reset and scan shift on the final netlists
     - pass
     - 1.3 min
   * - revision B engine, whole sign-off run at the release bars
     - SIGNOFF PASS, 30 checks
     - 29.8 min
   * - revision B top, whole sign-off run
     - SIGNOFF OPEN, 30 checks pass, mutants open (25 of 30)
     - 133 min

Engines
-------

Both engines gave the figures of the second release run. Revision B's run
now counts the frozen check among its passes (30 against 29).

.. code-block:: text

   SIGNOFF PASS me_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS me_engine_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - setup at SS, hold (SS and FF)
     - +41.5 ps, +13.5 ps
     - +23.5 ps, +13.5 ps
   * - IR drop, VDD and VSS
     - 0.52%, 0.62%
     - 0.52%, 0.62%
   * - power on the workload
     - 54.47 mW
     - 54.52 mW
   * - coverage, lines and branches
     - 99.9%, 99.7%
     - 99.9%, 99.7%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - ECO cells added plus moved
     -
     - 268 of 300

Top, revision A
---------------

Revision A's top is signed off at the release bars, with DRC on 608 windows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2174 s
   PASS  mutants      2 of 2 items passed, 2754 s
         all pass 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
         control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 7915 s
         note: the deck ran on 608 of the die's 3040 windows; --seed draws others
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS seacliff_me: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF (engine views)
     - +28.1 ps, +12.6 ps
   * - port register skew at SS
     - 18.3 ps of 58.8
   * - static drop
     - 1.16% on VDD (7.30 mV), 1.23% on VSS (7.75 mV), against 2%
   * - power
     - 443.5 mW, each engine at 54.47 mW from its own run
   * - mutants
     - 27 of 30 and 14 of 20; ``test=bound_order`` caught the
       ``queue_update`` mutant, which survived the second release run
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

Revision B's four-state check and scan shift, on its final netlists:

.. code-block:: text

   reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   scan_shift PASS: me_engine, 2 chains of 5480 to 5484 flops, 256 bits through each
   scan_shift PASS: seacliff_me, 19 chains of 142 to 5484 flops, 256 bits through each

Top, revision B
---------------

Revision B's top is revision A's final top with revision B's engine views
and GDS. Every check but mutants passes, DRC on the same 608 windows among
them, and the frozen check finds no change to the outline, pins, placement or
clock tree of revision A's routed top. Mutants is open, as listed in
``signoff/pending``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed, 2257 s
   OPEN  mutants      1 of 2 items passed, 2405 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
         note: survivor 3 (all): build/revb/rtl/me_bank_arb.sv:105: '~defer' stuck at 1, in the logic of u_engine1.u_array_path.u_bank_arb.fill_write
         note: survivor 6 (all): build/revb/rtl/me_search_queue.sv:41: u_engine4.u_search_queue.op_id[0] stuck at 0 in 'slot_entry[i].id == op_id', ...
         note: survivor 16 (all): build/revb/rtl/me_counter.sv:30: bit 5 of 'value[31:16] + 16'(carry)' stuck at 0, ...
         note: survivor 17 (all): build/revb/rtl/me_fill_route.sv:162: bit 1 of 'held_age_q[e]' inverted in 'age == 8'hff', ...
         note: survivor 26 (all): build/revb/rtl/me_cand_gen.sv:297: u_engine3.u_cand_gen.queue_head_valid stuck at 1 in 'state == IDLE && queue_head_valid', ...
   PASS  drc          3 of 3 items passed, 7965 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN seacliff_me_revb (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults

Setup is +28.1 ps at SS and hold +12.6 ps at FF, the drop 1.16% and 1.23%,
power 443.9 mW on revision B's workload, and control mutants 15 of 20. The
cause of each surviving mutant and the three attempts are in
``runs/revb_mutants.rst``.

The run's last lines:

.. code-block:: text

   signoff: revb-top-signoff open after 7974 s
   signoff: open, with every failure listed in signoff/pending: revb-top-signoff
   signoff: not passed: revb-top-signoff

Not run in the release
----------------------

CI (``make ci``), which runs at each landing, and ``make handoff``, whose
views come from the same layouts (the DEF files of all four layouts equal
those of the second release run).
