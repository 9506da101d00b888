Engine: slew repair at routing
==============================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

The second run failed the slew limit on one net of the array:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 2 pins over; worst rebuffer3022/A 0.337 ns (at most 0.32),
                     rebuffer3021/Y 0.3308 ns (at most 0.32)

   Net net3021
    Wire capacitance: 22.246
    Driver pins   rebuffer3021/Y output (INVx1_ASAP7_75t_R) (149, 67)
    Load pins     rebuffer3022/A input (INVx1_ASAP7_75t_R) (68, 67)

Setup repair at the tree step had split a bank output of the alignment
shifter (``a_bank[813]``) with an inverter pair 81 um apart, and nothing
after the placement step repaired design rules, so the pair kept its x1
inverter on 97 um of wire. The path itself has 386 ps of setup slack. We
now run design-rule repair on the global route's parasitics before timing
repair, and the repair round after detailed routing also runs when any slew
or capacitance limit is broken, not only when hold fails. After routing,
extraction found no slew or capacitance fault, so the round was not needed
in this build.

.. list-table:: Before and after (sign-off figures)
   :header-rows: 1

   * - Figure
     - Second run
     - This run
   * - worst slew at SS
     - 0.337 ns (limit 0.32)
     - 0.273 ns
   * - setup slack at SS
     - +95.7 ps
     - +76.4 ps
   * - hold slack at FF
     - +8.3 ps
     - +4.7 ps
   * - register clock skew
     - 44.8 ps
     - 48.6 ps
   * - cells placed
     - 44,317
     - 44,007
   * - cell area
     - 7,438.4 um2
     - 7,417.1 um2

The run took 72 minutes. The electrical check passed in both modes at every
corner, and the mutants check now stands as an open item. The configuration
still lacks the allowance for the interface's constant and unread bits, and
the drop at the tag SRAMs is unchanged at 8.11 mV, since the grid did not
change:

.. code-block:: text

   FAIL  ir   drop/VDD: 1.287 % (at most 1), 8.11 mV at u_tile_cache.g_tags[1].u_sram.u_macro (91.006, 11.52)
   SIGNOFF FAIL me_engine (not signed off): 24 passed; failed: structure, ir; open: mutants
