Runs
====

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

Each row is a run that decided something. Placement runs of both levels are
described in "Placement of both levels", and the trial synthesis in "Trial
synthesis and array width". Timing figures are those of the sign-off run:
setup at SS and hold at FF, on extracted wires with 5% derates. Overflow is
that of the last global route, and DRC counts the router's markers and the
layout deck's markers in rules that stock blocks do not break.

.. list-table:: Engine, routed to GDS
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - sign-off, FAIL
     - +59.0
     - 0
     - +8.6
     - 0
     - 0
     - 7,303.5
     - Engine: first whole sign-off
   * - 2
     - sign-off, FAIL
     - +95.7
     - 0
     - +8.3
     - 0
     - 0
     - 7,438.4
     - Engine: SRAM clock branches and a hold round on extracted wires
   * - 3
     - sign-off, FAIL
     - +76.4
     - 0
     - +4.7
     - 0
     - 0
     - 7,417.1
     - Engine: slew repair at routing
   * - 4
     - sign-off, OPEN
     - +93.8
     - 0
     - +5.1
     - 0
     - 0
     - 7,444.0
     - Engine: SRAM clock branches off the register tree
   * - 5
     - sign-off, FAIL
     - +133.0
     - 0
     - +12.2
     - 0
     - 0
     - 7,516.0
     - Engine: power grid over the tag SRAMs, the channel feet and hold margin
   * - release, commit ``a2f0185``
     - sign-off, PASS
     - +41.5
     - 0
     - +13.5
     - 0
     - 0
     - 7,568.2
     - Release sign-off run of revision A
   * - release run 2, commit ``c2108c1``, ``--release``
     - sign-off, PASS
     - +41.5
     - 0
     - +13.5
     - 0
     - 0
     - 7,568.2
     - Second release run, commit ``c2108c1``
   * - release 1.0, commit ``05d61e4``, ``--release``
     - sign-off, PASS
     - +41.5
     - 0
     - +13.5
     - 0
     - 0
     - 7,568.2
     - Release 1.0, commit ``05d61e4``
   * - release 1.1, commit ``cd76b34``, ``--release``
     - sign-off, PASS
     - +41.5
     - 0
     - +13.5
     - 0
     - 0
     - 7,568.2
     - Release 1.1, commit ``cd76b34``

.. list-table:: Placement and the top's first clock tree (setup at SS on ideal clocks before a tree)
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cell area (um2)
     - Record
   * - engine, 64 units, run 3
     - placed
     - -20.6
     - -33.6
     - -10.8
     - 0
     - 7,997
     - Placement of both levels
   * - engine, 32 units, run 5
     - placed
     - +63.8
     - 0
     - -19.0
     - 0
     - 6,911
     - Placement of both levels
   * - top, run 3
     - placed
     - +38.6
     - 0
     - +11.4
     - 0
     - 3,933
     - Placement of both levels
   * - top, first tree
     - global route, stopped
     - -97.1
     - -427.7
     - -61.7
     - 23
     - 3,962
     - Top: first clock tree and global route

.. list-table:: Top, routed to GDS (setup at SS and hold at FF, through the engine views)
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - routing runs, frozen engine views
     - slack, clocks, electrical
     - +18.5
     - 0
     - +3.3
     - 0
     - 0 (router)
     - 4,540
     - Top: routing to GDS
   * - 1, engine views of engine run 5
     - sign-off, FAIL
     - +67.4
     - 0
     - +9.9
     - 0
     - 64 (deck)
     - 4,558
     - Top: first whole sign-off
   * - release, commit ``a2f0185``
     - sign-off, FAIL (IR drop)
     - +95.9
     - 0
     - +9.3
     - 0
     - 0 (deck)
     - 4,685
     - Release run of revision A
   * - release run 2, commit ``c2108c1``, ``--release``
     - sign-off, PASS
     - +28.1
     - 0
     - +12.6
     - 0
     - 0 (deck)
     - 4,437
     - Second release run, commit ``c2108c1``
   * - release 1.0, commit ``05d61e4``, ``--release``
     - sign-off, PASS
     - +28.1
     - 0
     - +12.6
     - 0
     - 0 (deck)
     - 4,437
     - Release 1.0, commit ``05d61e4``
   * - release 1.1, commit ``cd76b34``, ``--release``
     - sign-off, PASS
     - +28.1
     - 0
     - +12.6
     - 0
     - 0 (deck)
     - 4,437
     - Release 1.1, commit ``cd76b34``
   * - DRC and LVS with ``--seed 2``, release 1.0's layout
     - ``--only decks``, PASS (608 windows, 358 new)
     - 
     - 
     - 
     - 
     - 0 (deck)
     - 4,437
     - Release 1.1, commit ``cd76b34``
   * - flat, both levels' final layouts
     - own flat timing check, PASS
     - +50.5
     - 0
     - +10.4
     - 
     - 
     - 
     - Flat timing of the routed cluster

.. list-table:: Closure trials (figures from the flow's final reports and make port-budgets)
   :header-rows: 1

   * - Trial
     - Engine setup (ps)
     - Top setup (ps)
     - Top hold (ps)
     - Port budgets
     - Record
   * - engine budgets from the first measurement
     - +30.1
     - +51.3
     - +10.4
     - ``fill_ready`` over by 29 ps
     - Engine port budgets against the routed cluster
   * - inputs raised to 770 and 790 ps
     - +12.4
     - -312.8
     - +9.0
     - not measured
     - Engine port budgets against the routed cluster
   * - ``fill_ready`` at 880 ps, middle channel without rows
     - +55.7
     - +35.3
     - +8.2
     - results over by 28 ps
     - Engine port budgets against the routed cluster
   * - the same with the middle channel's rows under a soft blockage
     - +55.7
     - +70.0
     - +8.5
     - commands over by 10 ps, fills by 2 ps
     - Closure of revision A at the 55% outlines
   * - inputs at 770 and 790 ps with the blockage
     - -5.6
     - +37.4
     - +4.3
     - results over by 40 ps, status by 17 ps
     - Engine port budgets against the routed cluster
   * - top timed with the engine's budget model
     - +32.8
     - +13.2 (at the budgets)
     - +8.7
     - none over; 97 ps at the tightest
     - Engine port budgets against the routed cluster
   * - engine straps in 10 um pieces in its abstract
     - +32.8
     - +13.2 (at the budgets)
     - +8.7
     - unchanged layout; top drop 1.16% and 1.23% in a trial
     - Top: static drop under the engines
   * - hold mended in both modes, each mode's port exceptions taken back
     - +32.8
     - +13.1 (at the budgets)
     - +14.4
     - none over; 73 ps at the tightest; sign-off hold +12.6 ps
     - Closure of revision A at the 55% outlines

.. list-table:: Revision B
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup (ps)
     - Hold (ps)
     - Cells added, moved
     - Record
   * - ECO on the release engine
     - ECO, flow's final report
     - -242.6 (``fill_ready``)
     - +13.2
     - 122, 0
     - Revision B: review, patches, ECO and workload
   * - ECO with the port buffer kept
     - ECO, flow's final report
     - -275.5 (``fill_ready``)
     - +12.8
     - 122, 1
     - Engine: revision B as an ECO on revision A's final layout
   * - ECO of ``fill_ready`` from a flip-flop, whole run with ``--record``
     - sign-off, PASS
     - +23.5
     - +13.5
     - 258, 10
     - Engine: revision B as an ECO on revision A's final layout
   * - revision B engine, release run 2
     - sign-off, PASS, ``--release``
     - +23.5
     - +13.5
     - 258, 10
     - Second release run, commit ``c2108c1``
   * - revision B top, release run 2
     - sign-off, mutants FAIL (24 of 30), stopped in DRC
     - +28.1
     - +12.6
     - frozen
     - Second release run, commit ``c2108c1``
   * - revision B engine, release 1.0
     - sign-off, PASS, ``--release``
     - +23.5
     - +13.5
     - 258, 10
     - Release 1.0, commit ``05d61e4``
   * - revision B top, release 1.0
     - sign-off, OPEN (mutants 25 of 30, pending)
     - +28.1
     - +12.6
     - frozen
     - Release 1.0, commit ``05d61e4``
   * - revision B engine, release 1.1
     - sign-off, PASS, ``--release``
     - +23.5
     - +13.5
     - 258, 10
     - Release 1.1, commit ``cd76b34``
   * - revision B top, release 1.1
     - sign-off, OPEN (mutants 25 of 30, pending; control 20 of 20)
     - +28.1
     - +12.6
     - frozen
     - Release 1.1, commit ``cd76b34``


.. list-table:: Seacliff-ME 64 (record: Seacliff-ME 64, first full pass)
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - engine, trial placement, 10 um pin channels
     - global route after placement
     - +13.1
     - 
     - tightest spot 119%, 6.3% of the die above capacity
     - not run
     - 
   * - engine, trial placement, 13 um pin channels (kept)
     - global route after placement
     - +10.9
     - +14.5
     - none after the global route's passes; tightest spot 119%
     - not run
     - 8,053.7
   * - engine, run 1, tree ``7fa30e9``
     - sign-off, FAIL (record: no row yet)
     - +46.0
     - +12.3
     - 0
     - 0
     - 8,632.1
   * - engine, run 2 with ``--record``, tree ``9e81b59``
     - sign-off, PASS
     - +46.0
     - +12.3
     - 0
     - 0
     - 8,632.1
   * - top, run 1 with ``--record``, tree ``9e81b59``
     - sign-off, FAIL (levels: the engine's folder emptied by its run 2)
     - +56.3
     - +11.1
     - 0
     - 0 on 665 of 3,321 windows
     - 4,648.4
   * - engine, ``make signoff-64``, tree ``04e47a3``
     - sign-off, PASS
     - +46.0
     - +12.3
     - 0
     - 0 on 65 of 323 windows
     - 8,632.1
   * - top, ``make signoff-64``, tree ``04e47a3``
     - sign-off, PASS, levels and goals included
     - +56.3
     - +11.1
     - 0
     - 0 on 665 of 3,321 windows
     - 4,648.4
