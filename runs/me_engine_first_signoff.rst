Engine: first whole sign-off
============================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

This was the first engine layout taken past routing. The routed database of
the flow as it stood (the stock tree settings with the SRAM clock pins left
on the clock net) was filled, checked and streamed to GDS by the new finish
stage, and the sign-off command then ran every check on it. It took 39
minutes with four cores.

The layout itself came through well. Setup, hold, slew, capacitance, port
skew, routing, LVS and DRC all passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   setup_slack_func_SS_ns=0.059008  hold_slack_func_FF_ns=0.008613  port_skew_ns=0.012092

Two faults stopped the rest. First, the netlist that the command writes
from our DEF could not be read back, so equivalence, the RTL and structure
checks and the crossing check never started:

.. code-block:: text

   ERROR equiv   yosys exited with 1: final.v:175859: ERROR: Cannot add cell
                 `\scan_en_tree_0_0' because a signal with the same name was already created
   FAIL  parasitics  354 of 45769 loaded nets have no or partial parasitics:
                 scan_en_tree_0_0, scan_en_tree_0_10, ...

The scan enable tree that placement builds gives each buffer and the net it
drives the same name. The DEF allows that, but a Verilog reader does not,
and the extraction could not match those 354 nets either. The clock tree
stage now renames any net that shares its name with an instance.

Second, the engine had no bench in its design description, so the bench,
coverage, mutants and gate simulation checks could not run, and power and
IR drop, which take their activity from the bench, failed with them. That
is outside the layout and was taken up separately.

The timing of the SRAM clocks was not judged by the command, which holds
only register clock pins to the 60 ps slew limit, but our own extraction
showed two problems there. The banks' clock pins sit at the far end of their
pin channels, 84 um above the nearest row, and the tree builder reached
them with a minimum-width M5 wire from the channel foot:

.. list-table:: SRAM clock pins before the tree was reworked (extracted)
   :header-rows: 1

   * - SRAMs
     - Slew at TT (ps)
     - Slew at SS (ps)
     - Ahead of the registers at SS (ps)
   * - data banks
     - 95 to 100
     - 100 to 106
     - 31 to 43
   * - current-block buffers
     - 18 to 19
     - 26 to 27
     - 172
   * - tag SRAMs
     - 18 to 19
     - 26
     - 10

The builder had also put the current-block buffers on a tree of their own,
172 ps ahead of the registers, while the tag SRAMs were clocked almost
with them. The tree's own report (179 ps of skew and 224 ps of slew at SS)
counts these SRAM pins. The next run designs the SRAM clocks instead.

Not checked in this run: power, IR drop, equivalence, the RTL and structure
checks and the crossings, for the reasons above, and the run record, which
needs a first recorded run.
