Engine port budgets against the routed cluster
==============================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

The engine is signed off alone against port budgets, the share of the cycle
that its constraints give the top at each port group. An abstract signed off
against a budget that the top does not keep says nothing about those ports, so
``make port-budgets`` now measures every group on the routed cluster, by flat
timing at SS with each engine's own netlist and parasitics, over all eight
engines and from each engine's own mean register clock arrival. The own check
``check-port-budgets`` in ``make signoff`` fails when any group's worst figure
exceeds its budget.

Cause
-----

The first budgets assumed a register at every engine column. The placed top
has none on the command, pixel, fill and status paths, and the far engines of
the spine (3 and 7) sit 280 um from the dispatcher and the collector. On the
layouts of the first full pass five of the six groups were over budget, the
results and requests by 319 ps.

Attempts
--------

Each row is a rebuild of the engine against the budgets in its row, then of
the top on that engine's views, and a measurement of the result. All figures
are picoseconds at SS; the six groups are the command and pixel inputs, the
fill inputs, the reset, the result and request outputs, the ready and status
outputs, and ``fill_ready``.

.. list-table::
   :header-rows: 1

   * - Build
     - Budgets
     - Worst measured
     - Over budget
   * - first full pass (engine run 5, top run 1)
     - 470, 530, 250, 200, 450, 500
     - 660, 682, 189, 519, 644, 700
     - five groups, by up to 319
   * - budgets from that measurement plus 10% or 30 ps, commit ``a442ebf``
     - 730, 750, 250, 580, 710, 770
     - 697, 710, 203, 518, 680, 799
     - ``fill_ready`` by 29
   * - inputs and status raised again, ``fill_ready`` to 880
     - 770, 790, 250, 580, 750, 880
     - not measured
     - the engine closed at +12.4 ps in the flow, and the top missed setup by
       313 ps on the refill arbiter's request path
   * - first budgets of the second row, ``fill_ready`` at 880
     - 730, 750, 250, 580, 710, 880
     - 724, 684, 205, 608, 671, 813
     - results and requests by 28
   * - the same, with the top's middle channel under a soft blockage
     - 730, 750, 250, 580, 710, 880
     - 740, 752, 216, 560, 653, 749
     - commands by 10, fills by 2
   * - inputs raised to 770 and 790, with the blockage
     - 770, 790, 250, 580, 710, 880
     - 753, 721, 181, 620, 727, 811
     - results by 40, status by 17, and the engine missed setup by 5.6 ps in
       the flow
   * - the fifth row's budgets, the top timed with the budget model
       (commit ``a490186``)
     - 730, 750, 250, 580, 710, 880
     - 657, 577, 168, 443, 559, 776
     - none; the tightest group keeps 73 ps

The budgets of the fifth row are the committed ones. On the release run's
layouts, after the candidate generator's fix, they measured 712, 754, 205,
609, 703 and 791, with the fills over by 3.7 ps at engine 4 and the results
and requests by 28.7 ps at engine 3 (``doc/port_budgets.rst``).

What the rows show
------------------

The top's layout is timed with the engine's timing models, which carry the
engine's real inside paths and not its budgets. The top's repair therefore
stops once its paths fit beside the engine's actual inside delay, and its
outside times drift by some 40 ps from one build to the next, into whatever
room the engine leaves. Raising a budget gives the engine's flow leave to
lengthen its inside paths, which only moves the drift elsewhere (rows three
and six), and the engine itself runs out of slack above about 770 ps on its
inputs.

A budget then holds by construction only if the top is timed against it. That
needs the top's flow to see each engine port at its budget, either by timing
models written at the budget's inside time or by constraints on the engine
pins at the budget plus each engine's clock arrival, and it is not built yet.
A register per engine column on the broadcast and status paths would remove
the drift at the cost of a cycle of latency, and is an architecture change
that would need its own review.

The budget model
----------------

The top's synthesis and layout now time the engines with a budget model
(``scripts/budget_model.py``, written by the engine's views stage). It is the
engine's slow timing model with the late setup arcs of every input group and
the late clock-to-output arcs of every output group moved, by one offset per
table, so that the top sees each port exactly at its budget less 10 ps,
counted from the engine's mean register clock arrival (179.2 ps in the
release engine). Hold, early arcs and the scan ports keep the real model's
values, and sign-off still times the top with the real models. The top's
repair then works on its own paths until they fit the budgets, whatever the
engine's inside paths leave, so the drift of the rows above no longer reaches
past a budget. On the first layout with it every group kept at least 73 ps,
and the layout's own report at the budgets was +13.1 ps of setup. The
engine's budgets and layout are unchanged.

