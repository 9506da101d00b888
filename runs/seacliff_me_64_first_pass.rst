Seacliff-ME 64, first full pass
===============================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

Seacliff-ME 64 is the cluster with 64 array units per engine, built from
revision A's RTL with ``SEACLIFF_ME_64`` defined (specification, Seacliff-ME
64). This record covers its trial synthesis and placement, the choice of the
engine outline, and the first full pass of both levels: scan chains, clock
trees, routing, GDS, a whole sign-off run of each level and the project's own
checks on the derivative. The layouts were built in ``build/`` at six
threads with ``make DESIGN=me_engine_64 THREADS=6 synth floorplan place cts
route finish gds views`` and ``make DESIGN=seacliff_me_64 THREADS=6 synth
floorplan place cts route finish gds``, which ``make signoff-64`` repeats
from a clean checkout.

The derivative's RTL is frozen with this pass. The RTL files have not
changed since commit ``04c17b1``, and no long path needed an RTL change.

Trial synthesis
---------------

.. list-table:: Synthesis, same script and settings
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2, macros included)
     - Worst ideal slack
   * - ``me_engine_64``
     - 41,148 (ceiling 52,000)
     - 11,970
     - 20,891.5
     - -198.6 ps, ``asg_cmd_valid`` into the search state's block slots
   * - ``me_engine`` (release 1.1)
     - 34,635
     - 10,960
     - 19,904.3
     - -143.0 ps, an input-port net of large fan-out as well
   * - ``seacliff_me_64``
     - 17,094 (ceiling 28,000)
     - 5,348
     - engines as macros
     - 

Both engine figures are slacks before placement, on ideal clocks and wires
by fan-out, and placement buffers these nets. The engine's sign-off run
counts 41,136 cells in the same netlist, since it leaves out the 12 macros.

Trial placement and the engine outline
--------------------------------------

The engine's floorplan sets the height from the routed cell area at 55%, and
the first trial took the 32-unit engine's 10 um pin channels. It gave a core
of 173.772 x 174.690 um and placed with +13.1 ps of setup at SS, with scan
flops, clock gates, derates and uncertainty in. The top built around that
engine would have been 753.84 x 424.44 um, or 1.78:1. With 13 um pin
channels the core is 185.760 x 163.350 um and the top 802.224 x 401.760 um,
or 2.00:1, for 0.7% more area, and the wider channel feet leave the bank data
more room. The second trial placed with +10.9 ps, within 1% of the period, so
no RTL change was needed.

.. list-table:: Trial placements of the engine (global route after placement)
   :header-rows: 1

   * - Engine
     - Core (um)
     - Placed setup
     - Wire
     - Tightest spot
     - Die above capacity
   * - 64 units, 10 um channels
     - 173.772 x 174.690
     - +13.1 ps
     - 635,432 um
     - 119% at (52.4, 92.3) um
     - 6.3%
   * - 64 units, 13 um channels (kept)
     - 185.760 x 163.350
     - +10.9 ps
     - 615,818 um
     - 119% at (143.6, 80.9) um
     - 6.2%
   * - 32 units (release 1.1)
     - 173.772 x 162.000
     - +65.5 ps
     - 519,274 um
     - 120% at (58.1, 67.3) um
     - 5.3%

The congestion map (``me_engine_64_placed_congestion.png``) shows the load
where the 1,536 bits converge: the rows between the two current-block
buffers, under the middle channel feet, where the array's registers sit.
No edge overflows after the global route's own passes. The tightest spot
lies at the foot of bank 6, over current-block buffer 1, the mirror of where
it lay in the first trial (bank 2, over buffer 0), and at 119% it is no
tighter than the 32-unit engine's. We went on to routing on that map.

.. image:: me_engine_64_placed_congestion.png
   :width: 60%

Layouts
-------

.. list-table:: Stage figures at SS (flow timing, before sign-off's extraction)
   :header-rows: 1

   * - Stage
     - Engine setup / hold
     - Engine cells
     - Top setup / hold
     - Top cells
   * - floorplan
     - -38.8 / -48.1 ps
     - 41,136
     - -208.6 / -7.1 ps
     - 17,086
   * - placed
     - +10.9 / +14.5 ps
     - 47,181
     - -126.8 / +9.2 ps
     - 27,414
   * - clock tree
     - +26.7 / +10.0 ps
     - 48,602
     - +63.5 / +10.1 ps
     - 29,043
   * - routed and final
     - +33.5 / +13.6 ps
     - 52,880
     - +28.6 / +15.7 ps
     - 35,087

The top's placed figure is worse than the 32-unit top's -47.9 ps because the
pixel bus from the dispatcher at the spine's west end now runs about 48 um
further to ``u_engine3`` and ``u_engine7``. The clock tree stage repairs it.
Both finished layouts have no router DRC marker, no antenna net, and both
supply grids joined.

.. image:: seacliff_me_64_final.png
   :width: 90%

Sign-off runs
-------------

Each level had whole sign-off runs in both modes on its routed layout with
GDS. The first runs were made in the build of the layouts above; the last is
``make signoff-64 SIGNOFF_RECORD=--record`` on the tree of commit ``04e47a3``,
from an empty build folder on a fresh machine, which rebuilt both layouts
with the same stage figures to the last digit.

.. list-table:: Whole sign-off runs of Seacliff-ME 64
   :header-rows: 1

   * - Run
     - Tree
     - Verdict
     - Setup at SS, hold at FF
     - Note
   * - engine, run 1
     - ``7fa30e9``
     - FAIL: record
     - +46.0 ps, +12.3 ps
     - 27 checks passed; the record check failed because
       ``runs/signoff.csv`` had no row for the new level yet
   * - engine, run 2, ``--record``
     - ``9e81b59``
     - ``SIGNOFF PASS``, 27 checks
     - +46.0 ps, +12.3 ps
     - wrote the engine's rows of ``runs/signoff.csv`` (commit ``6a66c16``)
   * - top, run 1, ``--record``
     - ``9e81b59``
     - FAIL: levels
     - +56.3 ps, +11.1 ps
     - 28 checks passed. The engine's run 2 had been started at the same
       time and emptied the engine's sign-off folder, so the top's levels
       check found no engine run and its power counted each engine by its
       Liberty view alone (8.68 mW for the whole cluster). Its rows were
       not kept.
   * - top, run 2, ``--record``
     - ``04e47a3``
     - none
     - 
     - started alone after the engine's run; the machine was replaced
       before it ended, and its build folder went with it
   * - engine, ``make signoff-64``
     - ``04e47a3``
     - ``SIGNOFF PASS``, 27 checks
     - +46.0 ps, +12.3 ps
     - 24.7 minutes at eight jobs; wrote the same 21 figures to
       ``runs/signoff.csv`` as run 2, to the last digit
   * - top, ``make signoff-64``
     - ``04e47a3``
     - ``SIGNOFF PASS``, 29 checks
     - +56.3 ps, +11.1 ps
     - 76.0 minutes at 13 jobs, 49 of them in DRC; wrote the top's 19
       figures to ``runs/signoff.csv``

Engine, from the ``make signoff-64`` run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS 0.04598 ns (at least 0), asg_pix_valid to u_array_path.active_record[3]$_DFFE_PP_/D
         hold/func/FF 0.012314 ns (at least 0), asg_pix_data[137] to u_array_path.u_cur_buf.hold_data[137]$_DFF_P_/D
   PASS  clocks       10 of 10 items passed
         port_skew/func/SS/core_clk 0.015645 ns (at most 0.0588); 0 of 2738 port registers over
   PASS  ir           2 of 2 items passed
         drop/VDD pass 0.46571 % (at most 1), 2.93 mV at clkbuf_leaf_4_core_clk (86.076, 19.71)
         drop/VSS pass 0.77095 % (at most 1), 4.86 mV at rebuffer1722 (158.247, 72.9)
   PASS  mutants      2 of 2 items passed
         all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
         the deck ran on 65 of the die's 323 windows; --seed draws others
   SIGNOFF PASS me_engine_64: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Engine figures, ``make signoff-64`` run
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF
     - +46.0 ps, +12.3 ps (32-unit engine: +41.5 ps, +13.5 ps)
   * - clock latency at SS, skew, port register skew
     - 198.8 ps, 27.5 ps, 15.6 ps of 58.8
   * - die, cells
     - 187.92 x 165.51 um (31,102.6 um\ :sup:`2`), 41,136 synthesized and
       52,880 routed
   * - power on the engine's workload, IR drop
     - 56.04 mW, 0.47% on VDD and 0.77% on VSS
   * - coverage, mutants
     - 99.9% of lines and 99.7% of branches, 27 of 30 and 19 of 20
   * - DRC
     - no marker outside the stock rules on 65 of 323 windows
   * - engine bench
     - 0.83 M/s per engine, array utilization 86.87%

The engine's drop on VSS, 0.77% of its 1% share, is the thin figure: the
32-unit engine's was 0.62%, and the array's extra registers and macro reads
draw the extra current. The worst setup path is an input port into the
array's record registers, as the trial placement showed.

Top, from the ``make signoff-64`` run:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS 0.056293 ns (at least 0), fab_fill_data[89] to u_fill_route.capture_data_q[89]$_DFF_P_/D
         hold/func/FF 0.011126 ns (at least 0), u_fill_route.capture_data_q[220]$_DFF_P_/QN to u_fill_route.capture_data_q[60]$_DFF_P_/SI
         note: timed by the project's Liberty views as given, not flat: me_engine_64
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/core_clk 0.019467 ns (at most 0.0588), u_fill_route.capture_data_q[212]$_DFF_P_/CLK at 0.4786, mean 0.4592; 0 of 777 port registers over
   PASS  power        4 of 4 items passed
         total 457 mW on the run test=workload, mode func, corner SS
         note: each me_engine_64 counts with the 56.04 mW of its own run
   PASS  ir           2 of 2 items passed
         drop/VDD 1.5206 % (at most 2), 9.58 mV at clkbuf_leaf_181_core_clk (404.649, 392.31)
         drop/VSS 1.4394 % (at most 2), 9.07 mV at clkbuf_leaf_181_core_clk (404.649, 392.04)
   PASS  mutants      2 of 2 items passed
         all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
         control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 665 of the die's 3321 windows; --seed draws others
   PASS  levels       1 of 1 items passed
         me_engine_64 build/signoff/me_engine_64/report.json says PASS
   PASS  goals        2 of 2 items passed
         bench_search_rate_mps 6.641 (at least 6.6)
         bench_fill_latency_max 3 (at most 5)
   SIGNOFF PASS seacliff_me_64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top figures, ``make signoff-64`` run
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF (engine views)
     - +56.3 ps, +11.1 ps (32-unit top: +28.1 ps, +12.6 ps)
   * - clock latency at SS, skew, port register skew
     - 459.2 ps (32-unit top: 477 ps), 33.3 ps, 19.5 ps of 58.8
   * - die, cells
     - 802.224 x 401.760 um (322,301.5 um\ :sup:`2`), 17,086 synthesized and
       35,087 routed
   * - power on the cluster workload, IR drop
     - 457.0 mW with each engine at its own run's 56.04 mW (32-unit top:
       443.5 mW), 1.52% on VDD and 1.44% on VSS
   * - coverage, mutants
     - 99.0% of lines and 98.5% of branches, 27 of 30 and 19 of 20
   * - DRC
     - no marker outside the stock rules on 665 of 3,321 windows
   * - throughput, fill bound
     - 6.641 M/s (goal at least 6.6), fill beat written 3 cycles after the
       port (goal at most 5)

The fabric port stage still holds the worst paths, as the specification's
section on it expected: setup into the fill capture registers, whose slack
grew from +28.1 to +56.3 ps because the tree is 18 ps shorter at SS, and
hold on a scan hop between two capture registers at FF (+11.1 ps against
+12.6 ps). The control survivor is mutant 109, ``advance`` of the fill
route stuck at 1, for which the testbench notes give the reason that no
phase was added. The top's drop, 1.52% of its 2% share, is larger than the
32-unit top's 1.23%: the engines draw 1.5 mW more each, and the worst point
is a clock leaf at the north edge of the spine.

Own checks
----------

``make own-checks-64`` ran in the same ``make signoff-64`` run, on its
layouts and on both levels' sign-off runs, and all twelve passed:

.. code-block:: text

   floorplan: check_floorplan: all passed
   top-floorplan: check_top_floorplan: all passed
   utilization: utilization PASS: 54.8% (8695 um2 of cells over 30344 um2 core less 14484 um2 macros, target 55%, band 52 to 58%)
   slvt: slvt PASS: me_engine_64 1.7% (887 of 52880), seacliff_me_64 17.3% (6055 of 35087), limit 35% per level
   ir-split: ir_split PASS: me_engine_64 0.77%, seacliff_me_64 1.52%, sum 2.29%, limits 1%, 2% and 3% together
   scan-shift-engine: scan_shift PASS: me_engine_64, 2 chains of 5985 to 5985 flops, 256 bits through each
   scan-shift-top: scan_shift PASS: seacliff_me_64, 19 chains of 142 to 5985 flops, 256 bits through each
   reset-x: reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   reset-x-netlist: reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   reset-x-layout: reset_x PASS: 0 unknown control outputs in 565 core and 64 ring cycles after reset
   flat-timing: flat_timing PASS: func slow, worst slack setup slow 30.5 ps, hold slow 33.5 ps, 660 drivers without parasitics
   flat-timing: flat_timing PASS: func fast, worst slack setup fast 206.7 ps, hold fast 13.6 ps, 660 drivers without parasitics
   flat-timing: flat_timing PASS: shift slow, worst slack setup slow 431.3 ps, hold slow 33.5 ps, 660 drivers without parasitics
   flat-timing: flat_timing PASS: shift fast, worst slack setup fast 820.5 ps, hold fast 13.6 ps, 660 drivers without parasitics
   port-budgets: port_budgets PASS: every engine port group within its budget
   own checks of seacliff_me_64 and me_engine_64: all 12 passed

The flat timing of the cluster with its eight routed engines gives +30.5 ps
of setup at SS, less than the top's +56.3 ps on the engine views: the flat
run sees each engine's own clock tree under the top's. Its 660 drivers
without parasitics were read in this pass as the engines' port nets, timed on
wire load. A later look found them to be outputs without loads (carries of
full adders and unused tag SRAM bits), and the port nets joined from both
levels' parasitics (record "Flat timing of the routed cluster", section
"Nets across the engines' edges"). The engine port budgets, derived from the routed
derivative top, are in ``doc/port_budgets_64.rst`` (generated, by ``make
DESIGN=seacliff_me_64 port-budgets``, and unchanged by this run); every group is within the 32-unit budgets, the tightest,
the fills, by 140.9 ps.

Outlines at 55% utilization
---------------------------

The outlines that the layouts and sign-off runs above have, at 55%
utilization of the engine's core less its macros:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed cell area
     - Core
     - Die
   * - ``me_engine_64``
     - 8,632.1 um\ :sup:`2` (52,880 cells; the utilization check counts
       8,695 um\ :sup:`2` of standard cells, fill and decap left out)
     - 185.760 x 163.350 um, 30,344 um\ :sup:`2` (15,860 um\ :sup:`2`
       less the 12 macros' 14,484 um\ :sup:`2`)
     - 187.920 x 165.510 um, 31,102.6 um\ :sup:`2`
   * - ``seacliff_me_64``
     - 4,648.4 um\ :sup:`2` of the top's own 35,087 cells, with eight
       engines as blocks
     - 319,705.6 um\ :sup:`2`
     - 802.224 x 401.760 um, 322,301.5 um\ :sup:`2`, 2.00:1

The sign-off command's own ``core_area_um2`` of the engine, 14,695.5
um\ :sup:`2`, is 185.76 x 79.11 um, the row region below the bank row, which
is why its ``utilisation_pct`` reads 157.7%. The project's utilization check
counts the whole core less the macros. The 32-unit engine's die was 28,881
um\ :sup:`2` and its top's 300,827 um\ :sup:`2`, so the derivative is 7.7%
and 7.1% larger.

The 32-unit levels are unchanged
--------------------------------

The RTL, flow and synthesis changes for the derivative leave the 32-unit
elaboration as it was. Both 32-unit levels were rebuilt from the tree of
commit ``04c17b1`` in a separate build at six threads and compared with the
release 1.1 run's build:

.. code-block:: text

   me_engine/synth.v identical
   me_engine/floorplan.def identical
   me_engine/placed.def identical
   me_engine/cts.def identical
   me_engine/routed.def identical
   me_engine/final.def identical
   seacliff_me/synth.v identical
   seacliff_me/floorplan.def identical
   seacliff_me/placed.def identical
   seacliff_me/cts.def identical
   seacliff_me/routed.def identical
   seacliff_me/final.def identical
   views/me_engine.lef identical
   views/me_engine_SS.lib identical
   views/me_engine_TT.lib identical
   views/me_engine_FF.lib identical
   views/me_engine_SS_budget.lib identical
   final.gds of both levels: strmcmp finds no difference (exit 0)

The same comparison was made again on the tree of commit ``6275e6a``, which
holds this record's runs and documents, against a build of release 1.1's
commit ``cd76b34``, both from empty build folders at six threads: all twelve
netlists and DEF files and all the engine's views are identical; the
engine's GDS is identical to the byte, and the top's GDS, whose bytes differ,
has no difference that strmcmp finds (exit 0). Only ``views.sum``, the stamp of
the content of the view stage's inputs, differs, since the flow's setup and
picture scripts gained the derivative's names.

The benches print the same lines at 32 units as before for all twelve cluster
and twelve engine runs (``tb/README.rst``), and the own checks give the same
verdicts on the release layouts, with the same flat timing reports and port
budgets document to the byte. No figure of ``runs/signoff.csv`` for the
32-unit levels moved, since their layouts did not.

Misses
------

No check of the last whole runs failed, and every own check passed, so
``signoff/pending`` has no row for the derivative. The first runs' two
failures (the engine's record check before its rows existed, and the top's
levels check in the run that shared its engine folder with the engine's
record run) are explained in the table above and did not recur.

Weaknesses and thin figures, left for the derivative's closure:

- Throughput: 6.641 M/s against 6.6, a margin of 0.6% on the workload's
  figure. Finding G4 of the design review computes a sustained margin of
  0.2% if the hit phase outlasts the engines' 16 block slots, which was not
  measured in this job.
- The engine's drop on VSS is 0.77% of its 1% share (32 units: 0.62%), and
  the drop split sums to 2.29% of 3% (32 units: 1.85%).
- The top's hold at FF is +11.1 ps, on a scan hop between fill capture
  registers; the flat run finds +13.6 ps at FF.
- DRC ran on the sign-off command's default draw only: 65 of 323 windows of
  the engine and 665 of 3,321 of the top. Further draws that hold every
  macro pin edge of the engine and every place of the top's list were run
  after this pass (record "DRC draws of Seacliff-ME 64").
- Surviving mutants: engine 1, 25 and 29 of the whole draw and 99 of the
  control draw; top 7, 16 and 26 of the whole draw and 109 (``advance`` of
  the fill route stuck at 1) of the control draw, for which the testbench
  notes give the reason that no phase was added.
- The testbench's watchdogs are written for 32 units with half of each taken
  as array time, so they do not derive from ``ARRAY_UNITS`` as the array's
  pace phases do; they hold at 64 units with the closest, ``one_engine``, at
  20,074 of 25,500 cycles. The 150-cycle window in which ``cache_corners``
  measures the array's work during a held miss is the same at both widths.
- The top floorplan check's 10% outline tolerance could not tell the
  derivative's 802 x 402 um from the 32-unit top's. It now holds each top to
  its own die within 0.5%, and its bad-input test, like the engine's, writes
  its logs under the checks' folder instead of the layout's build folder.
- The derivative has no revision B and no outline goals in its limits yet;
  its die figures above are the candidates for those goals.
