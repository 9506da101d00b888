Runs
====

One line per deciding run; the records beside this table give the paths, the
causes and the fixes. WNS, TNS and hold are in ps at SS (hold at FF where a
sign-off run gave it); area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - engine
     - 64 units, run 3
     - placed
     - -20.6
     - -33.6
     - -10.8
     - 0
     -
     - 7,997
     - placement.rst
   * - engine
     - 32 units, run 5
     - placed
     - +63.8
     - 0
     - -19.0
     - 0
     -
     - 6,911
     - placement.rst
   * - engine
     - first route
     - routed
     - +27.8
     - 0
     - +10.6
     - 0
     - 0
     - 7,304
     - me_engine_first_signoff.rst
   * - engine
     - sign-off run 2
     - GDS, whole sign-off
     - +95.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,438
     - me_engine_first_signoff.rst, signoff.csv
   * - top
     - run 3
     - placed
     - +38.6
     - 0
     - +11.4
     - 0
     -
     - 3,933
     - placement.rst
   * - top
     - first tree
     - global route
     - -97.1
     - -427.7
     - -61.7
     - 23
     -
     - 3,962
     - top_clock_tree.rst
