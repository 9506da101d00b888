RTL freeze
==========

The RTL is frozen at commit ``7cbf9ed``, the last commit that changed
``rtl/``. Every layout run recorded here from the engine's second whole
sign-off run on was built from it. From this point on a change under
``rtl/`` needs a reason from a report, a review finding or a failing test, and
its commit names that reason. Bench, model and constraint changes are not
held by the freeze.

The runs of the first full pass asked for no further RTL change. They found
faults in the clock trees, the power grid, the constraints and the bench's
reach, and each of those is fixed outside ``rtl/``. The points below were
read as design weaknesses, and the freeze leaves them as they are.

.. list-table:: Known weaknesses left in the frozen RTL
   :header-rows: 1

   * - Point
     - Effect
     - Where it is described
   * - W3, the search window is not work-conserving
     - array cycles are lost while streaming
     - design review, W3
   * - W4, a row issued after an early finish is wasted
     - one row of array time per early-terminated search
     - design review, W4
   * - pixel broadcast arrives late at the outer engines
     - about 930 ps at engines 3 and 7 against the engine's 470 ps input
       budget, met at the top only because the engine's inner path is short
     - specification, open points

Coverage at the freeze, from the sign-off command's coverage check with every
bench run:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Run
   * - ``me_engine``
     - 99.9% (924 of 925)
     - 99.7% (356 of 357)
     - engine sign-off, run 4
   * - ``seacliff_me``
     - 99.0%
     - 98.0%
     - top coverage run with test=one_engine

The one line and branch left uncovered in the engine is the arm of the
operand-slot case in ``me_search_queue`` where one entry ahead is dequeued and
another removed in the same cycle. Coverage is checked at both levels in
CI (``make ci``) from the freeze on.
