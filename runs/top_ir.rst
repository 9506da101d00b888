Top: static drop under the engines
==================================

The release run of ``a2f0185`` failed the top's drop check alone, at 4.21% on
VDD and 4.24% on VSS against the top's 2% share. The first pass had read 0.53%
because it counted no engine power.

Cause
-----

The drop analysis feeds a hardened block's power into the middle of each of
its supply pin shapes. The engine's abstract gave VDD and VSS as its 39 M6
straps per net, each one rectangle across the whole engine, so each engine's
86 mA per net entered the top's grid on one line down the engine's middle. The
report's branch currents on engine 1 (centre x = 284.094 um) show it, from a
trial run of ``--only power,ir`` on a rebuild of the release layouts, with the
engine's 54.5 mW set by ``macro_mw``:

.. code-block:: text

   M6 276.0800 287.0970 -> M6 284.0940 287.0970   1.333 mA
   M6 276.0800 325.9770 -> M6 284.0940 325.9770   1.305 mA
   M8 307.3070 281.7070 -> M8 312.3390 281.7070   1.659 mA

Each strap carried its share 8 um to the VDD M7 strap on one side and 12 um
to the one on the other, about 14 mV of the 26.5 mV, and the upper grid then
spread a line source. The specification's estimate of 0.6 mV on a strap
assumes what the engine's cells actually do, which is to draw their current
all along every strap through the M5 straps and rails below. The worst node
was the injection point itself, so denser M7 straps helped little: 3.19% at
10 um in the earlier trial.

Fix
---

The engine's abstract now gives each M6 strap as 18 abutting pieces of at most
10 um, the same metal (``scripts/split_supply_pins.py``, run by the views
stage). The analysis then feeds each piece's share at its own middle, which
spreads the current along the straps. The top's layout came out identical,
and the grid generator lands the M7 vias as before.

.. list-table::
   :header-rows: 1

   * - Build
     - Worst drop on VDD
     - Worst place
   * - release run of ``a2f0185``
     - 4.21% (26.5 mV)
     - engine 1's centre
   * - trial, whole straps, rebuilt layouts
     - 4.21%
     - engine 1's centre
   * - trial, straps in pieces of 10 um
     - 1.16% (7.3 mV)
     - a clock buffer in the north strip, 10 um from the die edge

In the second trial the engines' centres read 5.0 to 6.2 mV. The figures are
from trial runs with the engine's power given by ``macro_mw``; the release
run's figures, with the engine's power from its own run, are in
``runs/release_signoff.rst``.

What stays approximate
----------------------

The pieces put an engine's current at 18 points along each strap, evenly. The
engine's own drop (0.62% in its release run) is computed with ideal supplies
on its M6 pins, and the two are added against the 3% limit by the IR split
check. Neither analysis sees the engine's current as it is distributed under
the banks, which draw theirs through their own macro grids.
