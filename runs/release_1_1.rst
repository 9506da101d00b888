Release 1.1, commit ``cd76b34``
===============================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

Release 1.1 is the run ``make signoff SIGNOFF_RELEASE=--release`` on a clean
checkout of commit ``cd76b34``, with ``build/`` empty. It built both levels to
GDS with the layout stages at six threads, ran every own check, built
revision B by its ECO on revision A's final engine, and ran the sign-off
command whole on all four configurations. The run started at 01:05 and ended
at 04:03, after 2 hours 58 minutes. A second-seed DRC run of the top shared the
machine with it for its first hour, so the step times are longer than
those of release 1.0.

All four layouts are those of release 1.0, to the last byte of their DEF
files. No figure that ``runs/signoff.csv`` holds moved, so no ``--record``
run was needed, and every whole run's record check compared against the figures
written for release 1.0's layouts.

What changed since 1.0
----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Effect on the run
   * - Cluster bench: new phases at the end of ``early_term``,
       ``bound_order``, ``fabric_ready`` and ``one_engine``, and pauses inside
       a tile in the fabric model (``tb/README.rst``)
     - the control mutants of both tops; the workload run is unchanged, so
       its figures are too
   * - The top's flow names its Liberty files once, by date, in its setup
     - none: the layout is byte for byte the same (see below)
   * - Engine constraints comment and the port budgets document on the
       budget model's margin
     - none: the engine rebuilt byte for byte the same
   * - Specification and design review: weakness W6 (the queue's upper half)
     - documents only
   * - ``scripts/drc_windows.py`` places at the top, ``scripts/worst_paths.py``
     - used for this record

.. list-table:: Figures that changed, release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - top, revision A: mutants, all and control
     - 27 of 30, 14 of 20
     - 27 of 30, 19 of 20
   * - top, revision B: mutants, all and control
     - 25 of 30, 15 of 20
     - 25 of 30, 20 of 20
   * - cluster bench, wall time of the twelve runs on RTL in the release
       run, with the machine loaded
     - 32.2 s (revision A), 32.8 s (revision B)
     - 40.9 s (revision A), 39.8 s (revision B)
   * - the same, one run at a time on a quiet machine (``--only bench -j 1``
       after the release run)
     - 
     - 23.1 s (revision A), 27.4 s (revision B)
   * - top DRC, distinct windows checked
     - 608
     - 965, with the draw of seed 2
   * - hold paths listed in the record
     - none
     - five per level and corner, with setup

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - engine layout, synthesis to GDS and views
     - pass
     - 2.6 min
   * - engine, whole sign-off run at the release bars
     - SIGNOFF PASS, 29 checks
     - 38.5 min
   * - top layout, synthesis to GDS
     - pass
     - 4.6 min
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
     - 3.2 min
   * - engine port budgets on the routed cluster
     - pass
     - 1.3 min
   * - IR-drop split
     - pass, 1.85% (engine 0.62%, top 1.23%)
     - under 1 min
   * - revision B layout: patched sources, synthesis, ECO, views, top GDS
     - pass
     - 4.0 min
   * - revision B, four-state reset and scan shift on the final netlists
     - pass
     - 1.9 min
   * - revision B engine, whole sign-off run at the release bars
     - SIGNOFF PASS, 30 checks
     - 39.1 min
   * - revision B top, whole sign-off run
     - SIGNOFF OPEN, 30 checks pass, mutants open (25 of 30)
     - 128 min

The run's last lines, where ``make signoff`` then ended with status 2 because
of the open step:

.. code-block:: text

   revb-top-signoff: open 7673 s
   signoff: open, with every failure listed in signoff/pending: revb-top-signoff
   signoff: not passed: revb-top-signoff

Engines
-------

Both engines gave release 1.0's figures: setup +41.5 ps (revision A) and
+23.5 ps (revision B) at SS, hold +13.5 ps at FF, drop 0.52% and 0.62%,
mutants 26 of 30 and 19 of 20, 268 of 300 cells added or moved by the ECO.
Their benches did not change.

.. code-block:: text

   SIGNOFF PASS me_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS me_engine_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

.. code-block:: text

   flat_timing PASS: func slow, worst slack setup slow 33.3 ps, hold slow 35.7 ps, 716 drivers without parasitics
   flat_timing PASS: func fast, worst slack setup fast 201.3 ps, hold fast 14.3 ps, 716 drivers without parasitics
   port_budgets PASS: every engine port group within its budget
   reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   scan_shift PASS: seacliff_me, 19 chains of 142 to 5480 flops, 256 bits through each
   slvt PASS: me_engine 2.5% (1133 of 46027), seacliff_me 12.6% (4103 of 32645), limit 35% per level
   utilization PASS: 55.8% (7629 um2 of cells over 28151 um2 core less 14484 um2 macros, target 55%, band 52 to 58%)
   ir_split PASS: me_engine 0.62%, seacliff_me 1.23%, sum 1.85%, limits 1%, 2% and 3% together

Revision B's four-state check and scan shift on its final netlists passed
as in 1.0 (chains of 142 to 5,484 flops).

Top, revision A
---------------

Revision A's top is signed off at the release bars, with DRC on the default
draw of 608 windows. Its layout figures are release 1.0's: setup +28.1 ps at
SS and hold +12.6 ps at FF through the engine views, drop 1.16% on VDD and
1.23% on VSS, power 443.5 mW. The new bench phases raised its control
mutants from 14 to 19 of 20, and all mutants stay at 27 of 30. The survivors
are 6, 16 and 26, the same faults as revision B's survivors of those
numbers, and 109 in control logic (``advance`` of the fill route stuck at
1), for which no phase has been written yet.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2534 s
   PASS  mutants      2 of 2 items passed, 3360 s
   PASS  drc          3 of 3 items passed, 7900 s
           note: the deck ran on 608 of the die's 3040 windows; --seed draws others
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS seacliff_me: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top, revision B
---------------

Revision B's top is revision A's final top with revision B's engine views and
GDS. Every check but mutants passes, DRC on the same 608 windows among them,
with setup +28.1 ps, hold +12.6 ps, drop 1.16% and 1.23% and power 443.9 mW
on revision B's workload.
Its control draw now catches all 20 mutants, up from 15, but the whole draw
still catches 25 of 30 where 26 are needed, with the survivors of release
1.0 (``runs/revb_mutants.rst``), so it stays open and ran without
``--release``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 314 s
   PASS  ir           2 of 2 items passed, 2408 s
   OPEN  mutants      1 of 2 items passed, 2823 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 7663 s
           note: the deck ran on 608 of the die's 3040 windows; --seed draws others
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN seacliff_me_revb (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults

Fast-corner Liberty at the top
------------------------------

The top's clock tree, routing and finish stages each globbed the fast-corner
Liberty files, which picked up both ``SIMPLE_RVT_FF`` files of the kit (dates
211120 and 250407) in directory order. The reader then took pins from the
first and delays from the last (STA-1140 and STA-9719 in the tree stage's
log), so hold repair used the 250407 file while sign-off reads 211120. The
flow's setup now names every file of both corners by date, the dates that
sign-off reads, and stops if one is missing. On this machine the two files
have the same content (the same MD5 sum once unpacked), so the top rebuilt
from the new setup is the release 1.0 layout to the byte, and nothing moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.0)
     - After (release 1.1)
   * - hold at FF, sign-off
     - +12.6 ps
     - +12.6 ps
   * - hold, the flow's final report
     - +14.4 ps
     - +14.4 ps
   * - hold buffers in the final DEF
     - 4,056
     - 4,056
   * - final DEF
     - 
     - identical

Top DRC coverage
----------------

The deck runs on a draw of 608 of the die's 3,040 windows of 10 um. Besides
the default draw of the release runs, the top's ``--only decks`` ran with
``--seed 2`` (``build/signoff_seeds/seacliff_me_seed2``, 148 minutes at six
threads). Its DRC passed on a draw of 608 windows, 358 of them outside the
default draw, with no marker outside the stock rules, and LVS passed. ``scripts/drc_windows.py`` matched the checked
windows of both draws against the places where the top's wiring is densest:
each engine's edge towards the spine, the six channels between engines, the
fabric port region in the north strip, and the spans of the die's pins on
each side.

The default draw alone held every one of these 19 places, in 607 distinct
windows. Together the two draws checked 965 distinct windows, and each place
lay in at least two of them. The script's summary, with the number of
checked windows that touch each place over both draws:

.. code-block:: text

   channel u_engine0 to u_engine1      10
   channel u_engine1 to u_engine2      43
   channel u_engine2 to u_engine3       8
   channel u_engine4 to u_engine5      10
   channel u_engine5 to u_engine6      19
   channel u_engine6 to u_engine7      10
   die east pin edge                    3
   die north pin edge                  12
   die south pin edge                   2
   die west pin edge                    7
   region fabric_ports                 12
   u_engine0 spine edge                16
   u_engine1 spine edge                27
   u_engine2 spine edge                24
   u_engine3 spine edge                14
   u_engine4 spine edge                13
   u_engine5 spine edge                20
   u_engine6 spine edge                18
   u_engine7 spine edge                10
   drc_windows: 19 of 19 places inside a checked window

The command was ``scripts/drc_windows.py --def build/seacliff_me/final.def
--lef build/me_engine/views/me_engine.lef --runs`` with the release 1.0 run's
top folder and the seed 2 folder. The release 1.1 run drew the same default
windows on the same layout: its 608 window layouts have the sizes of release
1.0's, in the same order.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each whole run, over
both modes and every path group, from the sign-off command's path reports
(``scripts/worst_paths.py --run build/signoff/NAME --def FINAL_DEF``, with the
engine's abstract at the top). Places are in um from the die's lower left
corner. A path that both modes report alike is listed once. The engine's pins
stand on its south edge (y = 0), and its search state sits along that edge
between the current-block buffers.

In the engine of revision A, setup is set by the pixel inputs on the south
edge into current-block buffer 1, placed 32 um in from that edge. Hold is set
by the short moves between neighbouring search slot registers along the
south edge and by pixel inputs into the holding register, each with about
13.5 ps, close to the 14 ps margin that hold repair on routed wires keeps.

.. list-table:: Engine, revision A, worst setup paths at SS
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``asg_pix_data[90]``
     - ``u_array_path.u_cur_buf.g_buffer[1].u_sram.u_macro``
     - func, core_clk
     - +41.5
     - (123, 0) by u_cur_buf.g_buffer[1]
     - (115, 32) by u_cur_buf.g_buffer[1]
   * - ``asg_pix_valid``
     - ``u_array_path.u_cur_buf.g_buffer[1].u_sram.u_macro``
     - func, core_clk
     - +53.8
     - (112, 0) by u_tile_cache.g_tags[1]
     - (115, 32) by u_cur_buf.g_buffer[1]
   * - ``asg_pix_data[89]``
     - ``u_array_path.u_cur_buf.g_buffer[1].u_sram.u_macro``
     - func, core_clk
     - +54.9
     - (123, 0) by u_cur_buf.g_buffer[1]
     - (115, 32) by u_cur_buf.g_buffer[1]
   * - ``asg_pix_valid``
     - ``u_array_path.u_cur_buf.g_buffer[0].u_sram.u_macro``
     - func, core_clk
     - +57.4
     - (112, 0) by u_tile_cache.g_tags[1]
     - (28, 32) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_data[144]``
     - ``u_array_path.u_cur_buf.g_buffer[1].u_sram.u_macro``
     - func, core_clk
     - +58.1
     - (114, 0) by u_tile_cache.g_tags[1]
     - (115, 32) by u_cur_buf.g_buffer[1]

.. list-table:: Engine, revision A, worst hold paths at FF
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``u_search_state.g_slot[3].slot_centre_y[4]$_DFF_P_``
     - ``u_search_state.g_slot[4].slot_centre_y[4]$_DFF_P_``
     - func and shift, core_clk
     - +13.5
     - (107, 5) by u_tile_cache.g_tags[1]
     - (108, 4) by u_tile_cache.g_tags[1]
   * - ``asg_pix_data[92]``
     - ``u_array_path.u_cur_buf.hold_data[92]$_DFF_P_``
     - func and shift, core_clk
     - +13.5
     - (123, 0) by u_cur_buf.g_buffer[1]
     - (107, 54) by u_cur_buf.g_buffer[1]
   * - ``u_search_state.g_slot[8].slot_ref[0]$_DFF_P_``
     - ``u_search_state.g_slot[7].slot_ref[0]$_DFF_P_``
     - func and shift, core_clk
     - +14.0
     - (110, 2) by u_tile_cache.g_tags[1]
     - (110, 3) by u_tile_cache.g_tags[1]
   * - ``asg_pix_data[105]``
     - ``u_array_path.u_cur_buf.hold_data[105]$_DFF_P_``
     - func and shift, core_clk
     - +14.1
     - (114, 0) by u_tile_cache.g_tags[1]
     - (106, 55) by u_cur_buf.g_buffer[1]
   * - ``u_search_state.g_slot[12].g_part[2].slot_best[14]$_DFF_P_``
     - ``u_search_state.g_slot[11].g_part[2].slot_best[12]$_DFF_P_``
     - func and shift, core_clk
     - +14.2
     - (22, 3) by u_cur_buf.g_buffer[0]
     - (22, 2) by u_cur_buf.g_buffer[0]

In revision B's engine the ECO's new fill-ready register at (138, 15) takes
the worst setup path, from ``asg_pix_valid`` on the south edge, at +23.5 ps,
and the array path's record into the bank addresses near bank 7 follows. The
hold paths are revision A's, since the ECO left those cells in place.

.. list-table:: Engine, revision B, worst setup paths at SS
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``asg_pix_valid``
     - ``u_array_path.u_bank_arb.fill_ready_q$_SDFF_PP0_``
     - func, core_clk
     - +23.5
     - (112, 0) by u_tile_cache.g_tags[1]
     - (138, 15) by u_cur_buf.g_buffer[1]
   * - ``u_array_path.active_record[14]$_DFFE_PP_``
     - ``u_array_path.p1_addr[21]$_DFFE_PP_``
     - func, core_clk
     - +33.0
     - (141, 31) by u_cur_buf.g_buffer[1]
     - (151, 66) by g_bank[7]
   * - ``u_array_path.active_record[14]$_DFFE_PP_``
     - ``u_array_path.p1_addr[53]$_DFFE_PP_``
     - func, core_clk
     - +34.2
     - (141, 31) by u_cur_buf.g_buffer[1]
     - (152, 65) by g_bank[7]
   * - ``asg_pix_valid``
     - ``u_array_path.u_cur_buf.g_buffer[1].u_sram.u_macro``
     - func, core_clk
     - +34.9
     - (112, 0) by u_tile_cache.g_tags[1]
     - (115, 32) by u_cur_buf.g_buffer[1]
   * - ``u_array_path.active_record[18]$_DFFE_PP_``
     - ``u_array_path.p1_addr[55]$_DFFE_PP_``
     - func, core_clk
     - +35.7
     - (131, 29) by u_cur_buf.g_buffer[1]
     - (151, 62) by g_bank[7]

.. list-table:: Engine, revision B, worst hold paths at FF
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``u_search_state.g_slot[3].slot_centre_y[4]$_DFF_P_``
     - ``u_search_state.g_slot[4].slot_centre_y[4]$_DFF_P_``
     - func and shift, core_clk
     - +13.5
     - (107, 5) by u_tile_cache.g_tags[1]
     - (108, 4) by u_tile_cache.g_tags[1]
   * - ``u_search_state.g_slot[8].slot_ref[0]$_DFF_P_``
     - ``u_search_state.g_slot[7].slot_ref[0]$_DFF_P_``
     - func and shift, core_clk
     - +14.1
     - (110, 2) by u_tile_cache.g_tags[1]
     - (110, 3) by u_tile_cache.g_tags[1]
   * - ``u_search_state.g_slot[12].g_part[2].slot_best[14]$_DFF_P_``
     - ``u_search_state.g_slot[11].g_part[2].slot_best[12]$_DFF_P_``
     - func and shift, core_clk
     - +14.2
     - (22, 3) by u_cur_buf.g_buffer[0]
     - (22, 2) by u_cur_buf.g_buffer[0]
   * - ``u_search_state.g_slot[15].slot_ref[0]$_DFF_P_``
     - ``u_search_state.g_slot[3].slot_ref[0]$_DFF_P_``
     - func and shift, core_clk
     - +14.3
     - (109, 3) by u_tile_cache.g_tags[1]
     - (109, 4) by u_tile_cache.g_tags[1]
   * - ``u_search_state.g_slot[1].slot_ref[0]$_DFF_P_``
     - ``u_search_state.g_slot[2].slot_ref[0]$_DFF_P_``
     - func and shift, core_clk
     - +14.6
     - (108, 5) by u_tile_cache.g_tags[1]
     - (109, 5) by u_tile_cache.g_tags[1]

At the top every one of these paths lies in the fabric port stage, the
placement region 45.8 um wide in the north strip. Setup is set by the fill
data inputs on the north pin edge into the fill capture registers, and hold
by short register-to-register paths inside the same region, from the request
register. Revision B's top, which has the same layout and the same engine
timing at these ports, reports the same ten paths.

.. list-table:: Top, worst setup paths at SS
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``fab_fill_data[236]``
     - ``u_fill_route.capture_data_q[236]$_DFF_P_``
     - func, core_clk
     - +28.1
     - north strip (382, 399)
     - north strip (391, 396)
   * - ``fab_fill_data[212]``
     - ``u_fill_route.capture_data_q[212]$_DFF_P_``
     - func, core_clk
     - +29.6
     - north strip (379, 399)
     - north strip (379, 390)
   * - ``fab_fill_valid``
     - ``u_fill_route.capture_valid_q$_DFF_P_``
     - func, core_clk
     - +31.0
     - north strip (386, 399)
     - north strip (391, 391)
   * - ``fab_fill_data[138]``
     - ``u_fill_route.capture_data_q[138]$_DFF_P_``
     - func, core_clk
     - +31.2
     - north strip (354, 399)
     - north strip (355, 398)
   * - ``fab_fill_data[146]``
     - ``u_fill_route.capture_data_q[146]$_DFF_P_``
     - func, core_clk
     - +31.3
     - north strip (380, 399)
     - north strip (391, 396)

.. list-table:: Top, worst hold paths at FF
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``u_refill_arb.fab_req_data[12]$_DFFE_PP_``
     - ``u_refill_arb.fab_req_data[52]$_DFFE_PP_``
     - func and shift, core_clk
     - +12.6
     - north strip (377, 391)
     - north strip (377, 393)
   * - ``u_refill_arb.fab_req_data[60]$_DFFE_PP_``
     - ``u_fill_route.capture_data_q[232]$_DFF_P_``
     - func and shift, core_clk
     - +12.6
     - north strip (381, 390)
     - north strip (382, 394)
   * - ``u_refill_arb.fab_req_data[21]$_DFFE_PP_``
     - ``u_refill_arb.fab_req_data[39]$_DFFE_PP_``
     - func and shift, core_clk
     - +12.8
     - north strip (387, 391)
     - north strip (387, 392)
   * - ``u_refill_arb.fab_req_data[54]$_DFFE_PP_``
     - ``u_fill_route.capture_data_q[32]$_DFF_P_``
     - func and shift, core_clk
     - +13.2
     - north strip (394, 390)
     - north strip (394, 393)
   * - ``u_refill_arb.fab_req_data[47]$_DFFE_PP_``
     - ``u_fill_route.capture_data_q[62]$_DFF_P_``
     - func and shift, core_clk
     - +13.3
     - north strip (376, 390)
     - north strip (376, 394)


Hand-off
--------

``make handoff`` in the release checkout, after the run, gathered both
revisions' views under ``build/handoff`` from the run's final databases. Its
netlists, constraints, Liberty views, abstracts and SPEF files equal, byte
for byte, those gathered from the release 1.0 layouts in the working build.
The four GDS files differ only in their stream dates: ``strmcmp`` finds no
difference in their layouts.
