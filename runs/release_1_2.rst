Release 1.2 run, commit ``831bb63``
===================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

Release 1.2 adds Seacliff-ME 64 in both revisions to the 32-unit design. Its
release run is ``make signoff`` and ``make signoff-64`` with
``SIGNOFF_RELEASE=--release``, started side by side at 05:54 on a clean
checkout of commit ``831bb63`` with ``build/`` empty, the tops' runs at five
and four jobs and the engines' at four. It built all eight layouts (both
widths, both revisions) with the layout stages at six threads, ran every own
check, and ran the sign-off command whole on every configuration.

Both 32-unit revision A levels and all four engines are signed off at the
release bars in this run. The 64-unit revision A top and both revision B
tops were stopped before their runs ended (see Steps), so release 1.2 is not
declared.

.. code-block:: text

   SIGNOFF PASS seacliff_me: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What changed since 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Effect on the run
   * - Seacliff-ME 64: ``me_engine_64`` and ``seacliff_me_64`` from the same
       RTL with ``SEACLIFF_ME_64``, their locked limits and outline goals,
       revision B by the same ECO, ``make signoff-64``
     - four new configurations, with their own checks and recorded figures
   * - Cluster bench: the workload's hit phase fills all 128 block slots
       before it takes the rate; the streaming phase prints the offered beat
       rate
     - the tops' bench figures, recorded on ``ba21fdc``
   * - Flat timing joins each net across an engine's edge from both levels'
       parasitics and fails on a loaded net without them
     - the same slacks, and a check that can see a missing net
   * - Hand-off of both widths and revisions, with the cluster's own abstract
       and corner models, and a check of every folder
     - ``make handoff``, run after the sign-off runs (below)
   * - Top configurations: the static crossing of the engines' request bus
       names only the tied bits 63:62 and 39:0
     - crossings passes on every top with the narrower list
   * - Top floorplan check holds each top to its own die
     - none on the layouts
   * - Views take their SDC copy from one procedure
     - the views are the same to the byte

The 32-unit layouts are release 1.1's: every recorded figure of the 32-unit
engines and tops compared equal in the record check, and the engines' five
worst setup and hold paths are those of the release 1.1 record, path for
path and slack for slack.

Engines
-------

All four engines are signed off at the release bars. Each whole run's record
check compared every figure with ``runs/signoff.csv`` and found them equal,
so the 32-unit engines are release 1.1's and the derivative's engines are
those of their recorded runs.

.. list-table::
   :header-rows: 1

   * - Engine
     - Verdict
     - Setup at SS
     - Hold at FF
     - Drop VDD, VSS
     - Power
     - Mutants, control
     - Run time
   * - ``me_engine``
     - PASS, 29 checks
     - +41.5 ps
     - +13.5 ps
     - 0.52%, 0.62%
     - 54.47 mW
     - 26 of 30, 19 of 20
     - 64 min
   * - ``me_engine_revb``
     - PASS, 30 checks
     - +23.5 ps
     - +13.5 ps
     - 0.52%, 0.62%
     - 54.52 mW
     - 26 of 30, 19 of 20
     - 64 min
   * - ``me_engine_64``
     - PASS, 29 checks
     - +46.0 ps
     - +12.3 ps
     - 0.47%, 0.77%
     - 56.04 mW
     - 27 of 30, 19 of 20
     - 71 min
   * - ``me_engine_64_revb``
     - PASS, 30 checks
     - +16.0 ps
     - +12.9 ps
     - 0.47%, 0.78%
     - 56.28 mW
     - 28 of 30, 19 of 20
     - 71 min

.. code-block:: text

   SIGNOFF PASS me_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS me_engine_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS me_engine_64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS me_engine_64_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run times are about 1.6 times release 1.1's 39 minutes, since four
engines ran at once beside the layouts of the other width.

Own checks
----------

Every own check passed but the IR split at 64 units, which reads the
top's report and so could not run once the top's run was stopped. At 32
units the figures are release 1.1's, and at 64 units those of the first
full pass.

.. code-block:: text

   flat_timing PASS: func slow, worst slack setup slow 33.3 ps, hold slow 35.7 ps, no loaded net without parasitics, 716 drivers without loads or parasitics
   flat_timing PASS: func fast, worst slack setup fast 201.3 ps, hold fast 14.3 ps, no loaded net without parasitics, 716 drivers without loads or parasitics
   port_budgets PASS: every engine port group within its budget
   reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   scan_shift PASS: seacliff_me, 19 chains of 142 to 5480 flops, 256 bits through each
   slvt PASS: me_engine 2.5% (1133 of 46027), seacliff_me 12.6% (4103 of 32645), limit 35% per level
   utilization PASS: 55.8% (7629 um2 of cells over 28151 um2 core less 14484 um2 macros, target 55%, band 52 to 58%)
   ir_split PASS: me_engine 0.62%, seacliff_me 1.22%, sum 1.84%, limits 1%, 2% and 3% together

   floorplan: check_floorplan: all passed
   top-floorplan: check_top_floorplan: all passed
   utilization: utilization PASS: 54.8% (8695 um2 of cells over 30344 um2 core less 14484 um2 macros, target 55%, band 52 to 58%)
   slvt: slvt PASS: me_engine_64 1.7% (887 of 52880), seacliff_me_64 17.3% (6055 of 35087), limit 35% per level
   ir-split: ir_split FAIL: seacliff_me_64 report missing (build/signoff/seacliff_me_64/report.json: No such file or directory) (me_engine_64 0.77%)
   scan-shift-top: scan_shift PASS: seacliff_me_64, 19 chains of 142 to 5985 flops, 256 bits through each
   reset-x-layout: reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   flat-timing: flat_timing PASS: func slow, worst slack setup slow 30.5 ps, hold slow 33.5 ps, no loaded net without parasitics, 660 drivers without loads or parasitics
   flat-timing: flat_timing PASS: func fast, worst slack setup fast 206.7 ps, hold fast 13.6 ps, no loaded net without parasitics, 660 drivers without loads or parasitics
   port-budgets: port_budgets PASS: every engine port group within its budget

``make revb-checks`` passed at both widths (four-state reset on the final
netlists, scan shift of both levels, with chains of up to 5,484 and 5,989
flops). The port budgets checks rewrote ``doc/port_budgets.rst`` and
``doc/port_budgets_64.rst`` identical to the committed files.

Revision B's layouts also took the own checks that the make targets run on
revision A only, by hand on the same build (``make DESIGN=ENGINE
LAYOUT_OF_ENGINE=build/revb/ENGINE CHECK_DIR=... check-flat-timing
check-utilization check-slvt``). All passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 32 units, revision B
     - 64 units, revision B
   * - flat timing, setup at SS and hold at FF, functional mode
     - +10.3 ps, +14.3 ps
     - +28.7 ps, +13.6 ps
   * - utilization
     - 55.9%
     - 54.9%
   * - SLVT share, engine
     - 2.5%
     - 1.7%

The 32-unit revision B cluster's flat setup slack is the thinnest figure of
the release. Its worst path is inside each engine, from
``u_array_path.active_record[14]`` to ``u_array_path.p1_addr[21]``, the
path that the engine's own run reports at +33.0 ps, 22.7 ps better. Revision
A's flat setup slacks lie below their engines' too (+33.3 against +41.5 ps at
32 units), and the cause of the difference is not traced here.

DRC coverage of the engines
---------------------------

Each engine's whole run checks a draw of about a fifth of its 10 um windows
(62 of 306 at 32 units, 65 of 323 at 64). ``scripts/drc_windows.py`` on the
default draws of this run found 4 of the 10 bank and buffer pin edges inside
a checked window in both 32-unit engines and 5 of 10 in both derivative
engines, the same counts as before. For revision A the further draws of
earlier runs, on the same layouts, hold all ten (seeds 7 and 4 at 32 units,
seeds 26, 8 and 3 at 64; see the records "Closure of revision A at the 55%
outlines" and "DRC draws of Seacliff-ME 64").

On revision B's derivative engine the draws of seeds 26 and 8 ran beside the
tops (``signoff run signoff/me_engine_64_revb.toml --only drc --seed N -j 3``,
PASS in 34 and 32 minutes). With the default draw they hold 9 of the 10
edges, in 122 distinct windows. Bank 2's edge is in none of them. The draws of
seed 3 at 64 units and of seeds 7 and 4 on the 32-unit revision B engine were
stopped unfinished to give the tops the machine, so they have not been run on
revision B's layouts.

.. code-block:: text

   draw me_engine_64_revb: 5 places, 5 not in an earlier draw
   draw drc_e64b_s26: 3 places, 1 not in an earlier draw
   draw drc_e64b_s8: 6 places, 3 not in an earlier draw
   drc_windows: 9 of 10 places inside a checked window

Hand-off
--------

``make handoff`` ran on the run's build after the engines' layouts and views
were written (3 minutes 53 seconds). All four folders passed their check:

.. code-block:: text

   handoff PASS: build/handoff/rev_a, 22 views of me_engine and seacliff_me
   handoff PASS: build/handoff/rev_b, 22 views of me_engine and seacliff_me
   handoff PASS: build/handoff/rev_a_64, 22 views of me_engine_64 and seacliff_me_64
   handoff PASS: build/handoff/rev_b_64, 22 views of me_engine_64 and seacliff_me_64

``make view-arcs BUILD_ROOT=...`` on the same build wrote the integration
notes' table of the cluster models' worst arcs against the port budgets. It
gave the mean register clock arrivals of 460.1 and 441.5 ps and every arc of
the earlier table. One remainder moved by 0.1 ps through rounding (64 units,
``cmd_ready`` and ``pix_ready``, 350.153 ps, now shown as 350.2).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - 32 units
     - 64 units
   * - engine layout, synthesis to GDS and views
     - pass, 2.6 min
     - pass, 3.5 min
   * - top layout, synthesis to GDS
     - pass, 4.8 min
     - pass, 5.1 min
   * - revision B layout: patched sources, synthesis, ECO, views, top GDS
     - pass, 3.5 min
     - pass, 6.6 min
   * - revision B checks: four-state reset and scan shift on the final netlists
     - pass, 6.0 min
     - pass, 4.2 min
   * - engine, whole run at the release bars
     - SIGNOFF PASS, 64 min
     - SIGNOFF PASS, 71 min
   * - revision B engine, whole run at the release bars
     - SIGNOFF PASS, 64 min
     - SIGNOFF PASS, 71 min
   * - own checks on revision A (four-state reset on RTL, synthesized and
       final netlists, utilization, SLVT, scan shift, flat timing, port
       budgets)
     - all pass, within 4 min of the top's layout
     - all pass (``make own-checks-64``, with both floorplan checks), 5.1 min
   * - IR-drop split
     - pass, 1.84% (run again by hand after the top's run)
     - fail: no top report, since the top's run was stopped
   * - top, whole run at the release bars
     - stopped by the kernel for memory after 16 min; run again on the same
       build from 07:32: SIGNOFF PASS, 30 checks, at the release bars, in
       192 min
     - stopped by hand after 169 min, in DRC at 287 of 665 windows, with
       the 26 checks before it passing
   * - revision B top, whole run
     - stopped by the kernel for memory after 32 min, every check begun
       until then passing
     - stopped by hand twice, after 11 and 37 min, to leave memory to the
       others

The tops' runs are what this run has not finished. The four tops started
within 20 minutes of each other, with the last engine runs still going. At
07:16 the kernel's out-of-memory handler stopped the 32-unit top's sign-off
process at 11.2 GB, and at 07:41 the 32-unit revision B top's at 15.4 GB.
The 64-unit revision B top was stopped by hand at 07:31 to leave the others
room. The 32-unit top's step was started again at 07:32 on the same build
(``make signoff-step STEP=top-signoff SIGNOFF_RELEASE=--release
SIGNOFF_TOP_JOBS=5``), and the 64-unit revision B top at 08:27, which was
stopped again at 09:04, since the two revision A tops' DRC would take
longer than the time left: on the loaded machine each window took about 1.4
minutes of a job, against 0.6 minutes on a quiet one, so 665 windows at four
jobs take over three hours.

Worst paths of the derivative's engines
---------------------------------------

The five worst setup paths at SS and hold paths at FF of each derivative
engine's whole run, over both modes and every path group, written by
``scripts/worst_paths.py --run build/signoff/NAME --def FINAL_DEF``. Places
are in um from the die's lower left corner. The 32-unit engines' tables are
the release 1.1 record's, which they match row for row.

In revision A setup is set by ``asg_pix_valid`` on the south edge into the
array path's record registers beside current-block buffer 0, and hold by
pixel and command inputs and by moves between search slot registers along
the south edge. In revision B the ECO's fill-ready register takes the worst
setup path, from ``fill_valid`` on the south edge, at +16.0 ps, and revision
A's record paths follow at about +27 ps.

.. list-table:: Engine at 64 units, revision A, worst setup paths at SS
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``asg_pix_valid``
     - ``u_array_path.active_record[3]$_DFFE_PP_``
     - func, core_clk
     - +46.0
     - (54, 0) by u_tile_cache.g_tags[0]
     - (27, 46) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_valid``
     - ``u_array_path.active_record[13]$_DFFE_PP_``
     - func, core_clk
     - +46.2
     - (54, 0) by u_tile_cache.g_tags[0]
     - (27, 42) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_valid``
     - ``u_array_path.active_record[10]$_DFFE_PP_``
     - func, core_clk
     - +46.3
     - (54, 0) by u_tile_cache.g_tags[0]
     - (27, 45) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_valid``
     - ``u_array_path.active_record[9]$_DFFE_PP_``
     - func, core_clk
     - +46.4
     - (54, 0) by u_tile_cache.g_tags[0]
     - (28, 45) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_valid``
     - ``u_array_path.active_record[1]$_DFFE_PP_``
     - func, core_clk
     - +46.7
     - (54, 0) by u_tile_cache.g_tags[0]
     - (28, 44) by u_cur_buf.g_buffer[0]

.. list-table:: Engine at 64 units, revision A, worst hold paths at FF
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``asg_pix_data[137]``
     - ``u_array_path.u_cur_buf.hold_data[137]$_DFF_P_``
     - func and shift, core_clk
     - +12.3
     - (108, 0) by u_tile_cache.g_tags[1]
     - (66, 59) by g_bank[3]
   * - ``u_search_state.g_slot[10].slot_base_y[2]$_DFF_P_``
     - ``u_search_state.g_slot[12].slot_base_y[1]$_DFF_P_``
     - func and shift, core_clk
     - +12.9
     - (20, 4) by u_cur_buf.g_buffer[0]
     - (20, 5) by u_cur_buf.g_buffer[0]
   * - ``u_search_state.g_slot[10].slot_base_x[9]$_DFF_P_``
     - ``u_search_state.g_slot[12].slot_base_x[9]$_DFF_P_``
     - func and shift, core_clk
     - +13.1
     - (19, 5) by u_cur_buf.g_buffer[0]
     - (19, 5) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_data[53]``
     - ``u_array_path.u_cur_buf.g_buffer[1].u_sram.u_macro``
     - func and shift, core_clk
     - +13.6
     - (92, 0) by u_tile_cache.g_tags[1]
     - (124, 34) by u_cur_buf.g_buffer[1]
   * - ``asg_cmd_data[50]``
     - ``u_search_state.command[39]$_DFFE_PP_``
     - func and shift, core_clk
     - +13.9
     - (26, 0) by u_cur_buf.g_buffer[0]
     - (20, 6) by u_cur_buf.g_buffer[0]


.. list-table:: Engine at 64 units, revision B, worst setup paths at SS
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``fill_valid``
     - ``u_array_path.u_bank_arb.fill_ready_q$_SDFF_PP0_``
     - func, core_clk
     - +16.0
     - (38, 0) by u_cur_buf.g_buffer[0]
     - (35, 15) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_valid``
     - ``u_array_path.active_record[3]$_DFFE_PP_``
     - func, core_clk
     - +26.7
     - (54, 0) by u_tile_cache.g_tags[0]
     - (27, 46) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_valid``
     - ``u_array_path.active_record[13]$_DFFE_PP_``
     - func, core_clk
     - +26.9
     - (54, 0) by u_tile_cache.g_tags[0]
     - (27, 42) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_valid``
     - ``u_array_path.active_record[10]$_DFFE_PP_``
     - func, core_clk
     - +27.0
     - (54, 0) by u_tile_cache.g_tags[0]
     - (27, 45) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_valid``
     - ``u_array_path.active_record[9]$_DFFE_PP_``
     - func, core_clk
     - +27.0
     - (54, 0) by u_tile_cache.g_tags[0]
     - (28, 45) by u_cur_buf.g_buffer[0]

.. list-table:: Engine at 64 units, revision B, worst hold paths at FF
   :header-rows: 1

   * - Start
     - End
     - Mode, group
     - Slack (ps)
     - Start place
     - End place
   * - ``u_search_state.g_slot[10].slot_base_y[2]$_DFF_P_``
     - ``u_search_state.g_slot[12].slot_base_y[1]$_DFF_P_``
     - func and shift, core_clk
     - +12.9
     - (20, 4) by u_cur_buf.g_buffer[0]
     - (20, 5) by u_cur_buf.g_buffer[0]
   * - ``u_search_state.g_slot[10].slot_base_x[9]$_DFF_P_``
     - ``u_search_state.g_slot[12].slot_base_x[9]$_DFF_P_``
     - func and shift, core_clk
     - +13.1
     - (19, 5) by u_cur_buf.g_buffer[0]
     - (19, 5) by u_cur_buf.g_buffer[0]
   * - ``asg_pix_data[53]``
     - ``u_array_path.u_cur_buf.g_buffer[1].u_sram.u_macro``
     - func and shift, core_clk
     - +13.8
     - (92, 0) by u_tile_cache.g_tags[1]
     - (124, 34) by u_cur_buf.g_buffer[1]
   * - ``u_search_state.g_slot[8].slot_centre_y[1]$_DFF_P_``
     - ``u_search_state.g_slot[1].slot_centre_x[2]$_DFF_P_``
     - func and shift, core_clk
     - +14.0
     - (64, 8) by u_tile_cache.g_tags[0]
     - (65, 7) by u_tile_cache.g_tags[0]
   * - ``u_search_state.g_slot[8].slot_centre_x[2]$_DFF_P_``
     - ``u_search_state.g_slot[14].slot_centre_y[0]$_DFF_P_``
     - func and shift, core_clk
     - +14.0
     - (68, 3) by u_tile_cache.g_tags[0]
     - (67, 3) by u_tile_cache.g_tags[0]

