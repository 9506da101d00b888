Engine: SRAM clock branches and a hold round on extracted wires
===============================================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

The first sign-off run left the SRAM clocks to the tree builder, which
reached the bank clock pins over 84 um of minimum-width M5 and clocked the
current-block buffers on a tree of their own, 172 ps ahead of the registers.
We now take the twelve SRAM clock pins off the clock net before the tree is
built, so that the builder balances the registers alone, and give each SRAM a
BUFx16f beside the macro edge that carries its pin, with its wire 0.12 um
wide. The buffer is fed from the register tree at the level that clocks the
SRAM about 60 ps ahead of the registers, because every SRAM input wants 50 ps
of hold and the current-block buffers take pixel data straight from the
ports. In a trial with the SRAMs hung level with the registers, the hold
repair of the tree step added 5,034 buffers, against 2,676 with the lead.

The same stage renames the nets of the scan enable tree, and routing now
ends with a hold round on extracted wires. At the fast corner extraction
read up to 11 ps less hold than the global route's estimate:

.. code-block:: text

   detailed route: hold -1.2 ps
   [INFO RSZ-0032] Inserted 333 hold buffers.
   repair round: 500 nets routed again
   routed     setup_wns     82.7 ps  tns        0.0 ps  hold_wns     6.9 ps  cells  44317

The whole sign-off run took 67 minutes, most of it in DRC windows, mutants
and the gate simulations that the engine's new bench entry brings. Every
layout and timing check passed except one, and four checks outside the
layout failed:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 2 pins over; worst rebuffer3022/A 0.337 ns (at most 0.32)
   FAIL  structure   42 constant outputs not listed under [[allow]]: req_data[0], ...
                     13 unread inputs not listed under [[allow]]: asg_cmd_data[0], ...
   FAIL  ir          drop/VDD: 1.287 % (at most 1), 8.11 mV at u_tile_cache.g_tags[1].u_sram.u_macro
   FAIL  mutants     73.333 % (at least 85), 22 of 30 caught

The slew fault is an inverter pair that setup repair left across 97 um of
the array, where it drove 22.8 fF, and no step after the tree repaired
design rules. The structure items are the request bits that the interface
fixes at 0 and the reserved command bits, which the configuration does not
list yet. The drop is local to the tag SRAMs: the next worst node reads
4.2 mV, and the average is 0.3 mV. The mutants belong to the bench.

.. list-table:: Clocks before and after (extracted, SS unless noted)
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - bank clock slew at TT
     - 95 to 100 ps
     - 37 to 43 ps
   * - bank clock slew
     - 100 to 106 ps
     - 45 to 50 ps
   * - current-block buffers ahead of the registers
     - 172 ps
     - 68 to 77 ps
   * - tag SRAMs ahead of the registers
     - 10 ps
     - 74 to 83 ps
   * - mean register clock latency
     - 275 ps
     - 212 ps
   * - register clock skew (sign-off)
     - 27.1 ps
     - 44.8 ps
   * - port register skew (sign-off, limit 58.8)
     - 12.1 ps
     - 27.3 ps
   * - setup slack
     - +59.0 ps
     - +95.7 ps
   * - hold slack at FF
     - +8.6 ps
     - +8.3 ps

The register skew rose because the SRAM branches load the tree's second
level, where four of them hang on one net. That is taken up in a later run.

Third run
---------

The third whole run took the layout of the routing stage as committed, whose
repair round on extracted wires also mends slew and capacitance. The two slew
pins are gone and 24 checks pass; structure and IR drop still fail, and
mutants stand open on the pending list:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  ir           drop/VDD: 1.287 % (at most 1), 8.11 mV at u_tile_cache.g_tags[1].u_sram.u_macro (91.006, 11.52)
   SIGNOFF FAIL me_engine (not signed off): 24 passed; failed: structure, ir; open: mutants

Setup slack is +76.4 ps at SS and hold +4.7 ps at FF (``signoff.csv``). The
structure items are listed since, with their reasons, in the engine's
configuration; no run has confirmed that yet. The drop needs a denser grid
at the tag SRAMs near the spine edge.
