Seacliff-ME 64: revision B by ECO
=================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

Revision B of Seacliff-ME 64 is the 32-unit revision B (the deferring bank
arbitration, with ``fill_ready`` from a flip-flop) patched into the
derivative's final engine by the same ECO stage. Both widths take one patched
copy of the sources under ``build/revb``. The derivative's engine is
synthesized from it with ``SEACLIFF_ME_64`` defined, and the edit list is
found against revision A's final ``me_engine_64`` layout and applied to its
database. Floorplan, macros, clock tree and power grid stay as they are, the
four new flip-flops hang on existing clock leaves and join scan chain 0, and
the top is revision A's 64-unit top with the patched engine's views and GDS.

The layouts were built in ``build/`` by

.. code-block:: text

   make DESIGN=me_engine_64 THREADS=6 revb-sources revb-synth revb-eco revb-views revb-top-gds
   make DESIGN=me_engine_64 revb-checks

on revision A's derivative layouts, which had been built at six threads from
commit ``d0bada3`` and were not rebuilt. The first command took 1 minute
44 seconds (synthesis, edit list, ECO at four threads, GDS, three timing
views and the top's GDS), the second 34 seconds.

Cause and fix
-------------

The revision B stages named the 32-unit levels throughout: the build
folders, the engine's view files, the cell names in both GDS files and the
levels that ``revb-checks`` simulates. They now take the engine and top from
``DESIGN``, as revision A's stages do, and the design files of both widths
are written from the one patched copy. The ECO stage itself needed no change
at 64 units. Its first run met the flow's timing and the cell limit, so no
path had to be mended.

After the patch was routed, the flow's timing read -191.8 ps with 72 slew
and capacitance faults. One round of repair resized ten
cells and put in nine buffers for the slews, resized six cells on the
setup path and put a hold buffer in front of three ends below the 12 ps
floor. The second detailed route was clean on its first call.

.. code-block:: text

   sinks: 26403 compared, 239 changed, 4485 alike in another structure (2585 of them on random values only)
   patch: 125 cells and 4 registers added, 72 nets driven anew, 4 sinks reconnected, 122 old cells dead
   eco timing routed: setup -191.8 ps, hold 3.1 ps, shift hold 3.1 ps, 72 slew and capacitance faults
   eco timing after repair 1: setup 10.1 ps, hold 12.8 ps, shift hold 12.8 ps, 0 slew and capacitance faults
   eco figures: cells_added 141 cells_removed 118 cells_resized 2 cells_moved 1 nets_rerouted 269
   final      setup_wns      9.9 ps  tns        0.0 ps  hold_wns    12.8 ps  cells  52903  flops 11974  area   8636.7 um2  slvt  1.7%

The patch is about half as long as the 32-unit one, since the script found
72 old nets to drive anew in the derivative's layout against 142 in the
32-unit engine. The 141 added cells are the 125 cells and 4 flip-flops of
the edit list and the 12 buffers of repair. The two resized cells are
inverters that repair swapped to a smaller SLVT cell in place. The one moved
cell is an unchanged flip-flop (``u_array_path.u_cur_buf.hold_data[90]``),
which legalization shifted by one site (0.054 um). The new flip-flops sit on
``clknet_leaf_85_core_clk``, ``clknet_leaf_57_core_clk`` and
``clknet_leaf_104_core_clk``, and chain 0
grows from 5,985 to 5,989 flip-flops.

The 32-unit revision B build is unchanged by the generalisation. Rebuilt with
the new stages beside a build of the previous commit, its netlist, edit list,
final DEF and database, SPEF, chain record, frozen exceptions and views were
identical to the byte, and ``strmcmp`` found both GDS files equal.

Results
-------

Sign-off figures are from the ``--only`` runs below, revision A's from its
whole run in ``make signoff-64``, and the 32-unit ECO's from its fourth run
(``runs/me_engine_eco.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, 64 units
     - Revision B, 64 units
     - Revision B, 32 units
   * - Cells added, removed, resized, moved
     - n/a
     - 141, 118, 2, 1
     - 258, 240, 22, 10
   * - Added or moved (at most 300)
     - n/a
     - 142
     - 268
   * - Nets routed again
     - n/a
     - 269
     - 482
   * - Synthesized cells and registers (synthesis report)
     - 41,148 and 11,970
     - 41,208 and 11,974
     - 34,669 and 10,964
   * - Routed cells, flip-flops
     - 52,880, 11,970
     - 52,903, 11,974
     - 46,045, 10,964
   * - Setup at SS, flow's final report
     - +33.5 ps
     - +9.9 ps
     - +10.3 ps
   * - Setup at SS, sign-off
     - +46.0 ps
     - +16.0 ps (``fill_valid`` to ``fill_ready_q``)
     - +23.5 ps
   * - Hold at FF, sign-off
     - +12.3 ps
     - +12.9 ps
     - +13.5 ps
   * - ``fill_ready`` output at SS, against 880 ps
     - not read
     - +91.5 ps
     - +92 ps

Sign-off checks
---------------

Each line is ``signoff run signoff/me_engine_64_revb.toml --only CHECKS -j 4
--out build/sig/e64b_NAME``.

.. list-table::
   :header-rows: 1

   * - NAME (checks)
     - Result
     - Time
   * - lock
     - N/A: no locked copy on this machine to compare against
     - 1 s
   * - design
     - PASS, 14 of 14
     - 23 s
   * - size
     - PASS, 2 of 2, 41,196 synthesized cells
     - 31 s
   * - structure
     - PASS, 7 of 7 (42 listed constant outputs, 13 listed unread inputs)
     - 29 s
   * - equiv
     - PASS, 6 of 6, with ``scan_en`` at 0
     - 32 s
   * - rtl
     - PASS, 7 of 7; 50 of 37,889 compare points rest on 20,000 random cycles
     - 183 s
   * - frozen
     - PASS, 5 of 5; the exceptions allow 119 placement and 4 clock tree changes
     - 113 s
   * - goals (placement, frozen, goals)
     - PASS, 2 of 2; ``eco_cells_added_or_moved`` 142, ``eco_cells_changed`` 262, die 31,103 um2
     - 85 s
   * - placement
     - PASS, 4 of 4
     - 13 s
   * - macros
     - PASS, 15 of 15 (at ``-j 2``)
     - 55 s
   * - grid
     - PASS, 7 of 7
     - 41 s
   * - routing
     - PASS, 5 of 5, 513,850 um of wire
     - 153 s
   * - antenna
     - N/A: the kit has no antenna rules, so the run's verdict is FAIL (nothing judged)
     - 10 s
   * - lvs
     - PASS, 7 of 7 at ``-j 2`` (metal and vias traced to cell pins, since ASAP7 has no LVS deck)
     - 60 s
   * - slack
     - PASS, 36 of 36; setup +16.0 ps, hold +12.9 ps
     - 314 s
   * - electrical
     - PASS, 13 of 13
     - 316 s
   * - clocks
     - PASS, 10 of 10
     - 756 s
   * - sdc
     - PASS, 20 of 20
     - 871 s
   * - constrained
     - PASS, 19 of 19, 51,904 timed endpoints
     - 821 s
   * - exceptions
     - PASS, 3 of 3
     - 733 s
   * - corners
     - PASS, 11 of 11 (at ``-j 2``)
     - 414 s
   * - parasitics
     - PASS, 3 of 3 (at ``-j 2``)
     - 453 s
   * - crossings
     - PASS, 2 of 2 (at ``-j 2``)
     - 66 s

The worst setup path runs from ``fill_valid`` through the new deferral
logic into ``fill_ready_q``, with its start at (38, 0) and its end at
(35, 15) near the current buffers, and the next ones (+26.7 ps) from
``asg_pix_valid`` into the array path's ``active_record``.

Three checks of the top's configuration ran the same way, into
``build/sig/t64b_NAME``: frozen passed 4 of 4 against revision A's routed
top (110 s), design 14 of 14 (31 s), and slack 36 of 36 at ``-j 2`` (272 s),
with setup +56.3 ps and hold +11.1 ps on the patched engine's views. These
are the figures of revision A's 64-unit top.

``make DESIGN=me_engine_64 revb-checks`` passed all three of its checks:

.. code-block:: text

   reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   scan_shift PASS: me_engine_64, 2 chains of 5985 to 5989 flops, 256 bits through each
   scan_shift PASS: seacliff_me_64, 19 chains of 142 to 5989 flops, 256 bits through each

Whole runs
----------

Both levels then had a whole sign-off run with ``--record`` in ``build/`` of
the integration tree, the engine's on commit ``ba21fdc`` (the merge of this
work and the sustained workload) and the top's on ``613006a``, which changes
only documents, with the layouts rebuilt there by
the first command above. The rebuilt engine's netlist, final DEF, SPEF and
views were identical to the byte to the ones of the ``--only`` runs.

.. code-block:: text

   signoff run signoff/me_engine_64_revb.toml -j 7 --record      17:02 to 17:20
   SIGNOFF PASS me_engine_64_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/seacliff_me_64_revb.toml -j 8 --record    17:27 to 18:32
   FAIL  mutants      1 of 2 items passed, 2230 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 3871 s
           note: the deck ran on 665 of the die's 3321 windows; --seed draws others
   SIGNOFF FAIL seacliff_me_64_revb (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, faults, record

The engine is signed off. The top passed every check but mutants. Its five
survivors are the mutation points that survive in the 32-unit revision B
top: ``'~defer'`` stuck at 1 in ``me_bank_arb`` (number 4 here, 3 there),
the queue slot compare that the search window never reaches (7 here, 6
there, weakness W6), bit 21 of the search counter (16), the saturation of
the fill latency at 255 cycles (17) and the redundant term of
``queue_dequeue`` (26). No survivor is new, so the miss is listed in
``signoff/pending`` with that cause, as the 32-unit row is. The row was
added while the run was in its DRC, so this run's verdict is FAIL and not
OPEN. The control draw caught all 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, revision A
     - Engine, revision B
     - Top, revision A
     - Top, revision B
   * - Verdict
     - PASS, 27 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - FAIL on mutants alone (pending), 29 pass
   * - Setup at SS
     - +46.0 ps
     - +16.0 ps
     - +56.3 ps
     - +56.3 ps
   * - Hold at FF
     - +12.3 ps
     - +12.9 ps
     - +11.1 ps
     - +11.1 ps
   * - Clock latency at SS, port skew
     - 198.8 ps, 15.6 ps
     - 198.8 ps, 15.6 ps
     - 459 ps, 19.5 ps
     - 459 ps, 19.5 ps
   * - Power
     - 56.04 mW
     - 56.28 mW
     - 457.0 mW
     - 458.3 mW
   * - Static drop, VDD and VSS
     - 0.47%, 0.77%
     - 0.47%, 0.78%
     - 1.52%, 1.44%
     - 1.50%, 1.41%
   * - Coverage, lines and branches
     - 99.9%, 99.7%
     - 99.9%, 99.7%
     - 99.0%, 98.5%
     - 99.9%, 99.5%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 25 of 30, 20 of 20
   * - DRC windows of the default draw
     - 65 of 323
     - 65 of 323
     - 665 of 3,321
     - 665 of 3,321

Revision A's figures are from ``make signoff-64`` on ``04e47a3``
(*Seacliff-ME 64, first full pass*), whose top bench was the shorter one
before the sustained hit phase. The top's power now counts each engine with
56.28 mW, so the top's own cells draw about 8.0 mW against 8.7 mW before,
probably because the hit phase, which moves no fill beats, now takes most
of the run. This was not traced. The
engine bench reports 1,067 deferral cycles over 267 of its 392 fill
beats. The sign-off command counts 686 rerouted nets against the ECO log's
269, since it also counts nets whose wires moved when the router touched
their neighbours.

Sustained workload
------------------

The cluster testbench's workload now fills all 128 block slots before it
takes the search rate on hits, and it reports the streaming phase's search
rate and fill rates (testbench README). Both revisions at 64 units run the
same inputs (seed 1). The figures below are the ones the top runs recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - ``search_rate_mps``, hits
     - 6.616
     - 6.614
   * - ``hit_cycles_per_search``
     - 1,027.8
     - 1,028.1
   * - ``stream_search_rate_mps``
     - 7.848
     - 5.522
   * - ``array_util_pct``, streaming
     - 42.44
     - 30.23
   * - ``fill_stall_cycles``
     - 0
     - 3,443
   * - ``fill_beat_rate``, beats per 1,024 cycles
     - 421.4
     - 296.5
   * - ``fill_offered_beat_rate``, beats per 1,024 cycles with one offered
     - 1,024
     - 400.7
   * - ``fill_latency_max`` and ``fill_latency_all_max``
     - 3 and 3
     - 3 and 19

Revision B keeps 70% of revision A's streaming search rate. Design review
finding G6 estimated 205 beats per 1,024 cycles against a demand of 288. The
cluster takes 296.5, and revision A's streaming phase takes 421.4, so the
estimate was low on both sides, and the ratio of the search rates matches
its 70%.

Not run
-------

``make signoff-64`` with its new steps has not been run end to end; its
steps ran one by one as above. The own checks of the derivative (utilization,
SLVT, IR split, flat timing, port budgets) were not run on revision B, whose
engine is revision A's with 142 cells changed. The DRC of both revision B
levels ran on the default draw of windows only; the further draws that hold
every place were made on revision A's layouts (*DRC draws of Seacliff-ME 64*),
and they are not repeated on revision B's. The lock check of the ``--only``
runs found no locked copy in the work tree; the whole runs passed it.
