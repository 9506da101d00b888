Engine: revision B as an ECO on revision A's final layout
==========================================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

Revision B changes only ``me_bank_arb``, but synthesis of the patched RTL
restructures the whole engine a little (34,398 cells against 34,442), so the
two netlists cannot be compared gate by gate. ``scripts/eco_cones.py``
therefore compares functions. It reads revision A's final layout from its
DEF and revision B's synthesized netlist, and compares every register input,
clock gate enable, macro pin and output port by structure, then by
simulation on random words with ``scan_en`` held low. Of 24,381 such points
239 differ, all in the array path, the bank arbiter and ``fill_ready``, and
the three deferral flops are new. Where an old net feeds many of the changed
points (a register enable, a bank select), the script drives that net anew
from the new function instead of patching each point. The new logic is
copied from revision B's netlist down to nets that the layout already
computes, and the cells that lose their last load are swept.
``flow/me_engine/eco.tcl`` applies the list to revision A's final database,
hooks the new flops onto the nearest leaf clock net and scan chain, places,
routes only the touched nets, repairs and fills. ``make revb-eco`` runs
both.

These runs used the sources of commit ``ad09f92`` with this stage, and
revision A's engine as built from them (setup +30.1 ps and hold +13.9 ps
in the flow's final report, 45,998 cells).

What went wrong on the way
--------------------------

The first lists were computed against revision A's synthesized netlist, and
the layout's nets were found by the names of that netlist. Sign-off's
equivalence check then failed on ``fill_ready``, two bank write enables and
273 registers: ``fill_full``, six address registers, and the fill register
behind the clock gate whose enable came out wrong:

.. code-block:: text

   FAIL  equiv        3 of 6 items passed, 450 s
         fail outputs: 1 of 217 outputs differ from the synthesised netlist: fill_ready
         fail macros: 2 of 1750 macro inputs differ from the synthesised netlist: u_array_path.g_bank[1].u_sram.u_macro/we_in, ...

The patch itself was right on the synthesized netlist, applied there and
simulated on fresh random words. In the layout, nets such as ``_13190_`` and
``_25770_`` kept their names but no longer computed what they did in the
synthesized netlist, because repair in revision A's flow had rebuilt the
logic around them, so a name does not tell what a net computes. The script
now reads the final DEF as revision A's netlist, and every net that the
patch reuses or drives anew is one that the layout has.

Repair's own hold pass, with the flow's 14 ps margin, padded about 500
narrow ends of revision A again and added 933 buffers for 7 ends that
missed. The stage now puts one buffer in front of each end below 12 ps, in
functional and in shift mode.

In the first placement every new cell sat at the mean of its pins, many on
one spot, and the router left 1,735 violations around (100, 65). A cell that
drives an old net anew now takes the place of that net's old driver, which
the sweep has mostly freed, and each new cell keeps one free site on either
side.

Results
-------

Run 1 is the build whose sign-off is quoted below. Between the two runs the
script was made to break ties between equal candidates by name, since the
order of Python's sets had made the list differ from one call to the next.
Run 2 is the committed script, whose list came out the same in two calls.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Changed points, substitutions, points patched one by one
     - 239, 64, 2
     - 239, 63, 4
   * - Cells and flops in the edit list
     - 105 and 3
     - 100 and 3
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 118, 141, 23, 14
     - 109, 76, 5, 0
   * - nets_rerouted
     - 271
     - 238
   * - Setup at SS, flow's final report
     - +11.1 ps
     - -237.1 ps (``fill_ready``)
   * - Hold at FF, flow's final report
     - +13.6 ps
     - +13.9 ps
   * - Router markers, antenna nets, grid
     - 0, 0, connected
     - 0, 0, connected

Sign-off of run 1 (``--only frozen,equiv,routing,drc,slack,goals``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 261 s
         note: placement: frozen.except allows 155 changes
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  slack        36 of 36 items passed, 888 s
   PASS  routing      5 of 5 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 2087 s
         note: the deck ran on 62 of the die's 306 windows; --seed draws others
   ERROR goals        1 of 2 items passed, 0 s
         error die_area_um2: this run measured no figure die_area_um2; ...
   figures: setup_slack_ns=0.034734 hold_slack_ns=0.012987 eco_cells_added_or_moved=132 eco_cells_changed=296

The goals error is the locked die area goal, whose figure comes from a check
that this subset left out. The worst setup path of run 1 ends at
``fill_ready``, at +34.7 ps against the budget of 770 ps then in force.

Sign-off of run 2 (``--only frozen,equiv,slack,placement,goals``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 40 s
   PASS  frozen       5 of 5 items passed, 151 s
         note: placement: frozen.except allows 76 changes
   PASS  equiv        6 of 6 items passed, 287 s
   FAIL  slack        34 of 36 items passed, 549 s
         fail output_setup/func/SS: -0.19194 ns (at least 0), u_array_path.u_bank_arb.fill_beat_q[0]$_DFF_P_/QN to fill_ready; 1 of 175 endpoints miss, by 0.1919 ns in all
         fail output_setup/func/TT: -0.007175 ns (at least 0), ...
   PASS  goals        2 of 2 items passed, 0 s
   figures: setup_slack_ns=-0.19194 hold_slack_ns=0.012987 eco_cells_added_or_moved=109 eco_cells_changed=190

Open
----

Revision B makes ``fill_ready`` depend on the array's read requests in the
same cycle, and that path alone limits the patched engine. The patch
reaches it through revision A's small cells, and repair set the end apart
and left it (RSZ-9934), so the same change passed by 34.7 ps in run 1 and
failed by 191.9 ps in run 2, at SS in sign-off. Since commit ``f91ac5a`` the port's budget is
880 ps instead of 770, which takes another 110 ps from that path, so even
run 1 would miss by about 75 ps. This needs a change to the RTL or to the
budget, not to the ECO.

Not run on revision B: the bench, coverage, rtl, gatesim, electrical and the
other sign-off checks, the scan shift simulation and the four-state check
(their make targets read ``build/me_engine`` only), and the top's sign-off
with revision B's views (``signoff/seacliff_me_revb.toml``). The views and
the top's GDS were built from run 2 (``make revb-views revb-top-gds``) but not
checked. The top's configuration has no frozen table: its DEF is a copy of
revision A's, and the frozen check stops on a start that is the final layout
itself (``error run: frozen.start is the final layout itself``). The 2,239 points that are alike in another structure rest on random
simulation in the script, and on sign-off's equivalence proof of the
result.

Run 3, on the release engine
----------------------------

The committed stage was run again on the final engine of the release run
(``runs/release_signoff.rst``), with revision B's sources of commit
``a2f0185``, by ``make DESIGN=me_engine revb-sources revb-synth revb-eco
revb-views revb-top-gds``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
   * - Changed points, new flip-flops
     - 239, 3
   * - Edit list
     - 112 cells and 3 flip-flops, 71 nets driven anew, 4 sinks reconnected
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 122, 103, 5, 0
   * - nets_rerouted
     - 249
   * - Setup at SS, hold at FF, flow's final report
     - -242.6 ps (``fill_ready``), +13.2 ps
   * - Router markers
     - 0

Its whole sign-off run (``signoff run signoff/me_engine_revb.toml``) was
stopped after 80 minutes, with lock, placement, grid, size, structure,
design, frozen, lvs, equiv, bench, ir and gatesim passed. The lines that
failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1760 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_ready
   FAIL  slack        34 of 36 items passed, 1764 s
         fail output_setup/func/SS: -0.21795 ns (at least 0), u_array_path.u_bank_arb.fill_full$_SDFF_PP0_/QN to fill_ready; 1 of 175 endpoints miss, by 0.218 ns in all

The port buffer is a fault of the stage: the new ``fill_ready`` logic drives
the port straight, where revision A's flow puts a buffer on every output. The
setup miss is revision B's rule, as above.

Run 4, with the port buffer kept and ``fill_ready`` from a flip-flop
--------------------------------------------------------------------

Two changes followed run 3. The stage now keeps a buffer that layout put in
front of an output port and drives the buffer's input from the new logic,
where it used to drive the port's net itself. Revision B's RTL now decides
each deferral a cycle ahead and drives ``fill_ready`` from a fourth
flip-flop (design review B12). The cone of the new flip-flop reaches back
into the array path's P1 next-state logic, so the edit list doubled.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Port buffer kept
     - Run 4
   * - New flip-flops
     - 3
     - 3
     - 4
   * - Edit list
     - 112 cells and 3 flip-flops
     - 112 cells and 3 flip-flops
     - 242 cells and 4 flip-flops, 142 nets driven anew
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 122, 103, 5, 0
     - 122, 102, 5, 1
     - 258, 240, 22, 10
   * - nets_rerouted
     - 249
     - 249
     - 482
   * - Setup at SS, flow's final report
     - -242.6 ps
     - -275.5 ps
     - +10.3 ps

The ten moved cells are neighbours that legalization shifted when resized
cells grew. Added plus moved is 268 of the 300 allowed. The new flip-flop
hangs on the existing leaf ``clknet_leaf_151_core_clk`` and joins a chain of
5,484 flip-flops after its nearest scan flop.

The whole sign-off run of run 4 (``signoff run signoff/me_engine_revb.toml``,
started from the layouts of commit ``74e25bd``) passed every check but record,
which had no figures yet, and it flagged the two pending rows of run 3 as
passing:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 482 s
   FAIL  electrical   13 of 14 items passed, 628 s
           fail pending/*: nothing fails under the pending row me_engine_revb:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 631 s
           fail pending/*: nothing fails under the pending row me_engine_revb:slack: remove the row
   figures: ... setup_slack_ns=0.023472 hold_slack_ns=0.013498 ... eco_cells_added_or_moved=268 eco_cells_changed=530

The worst setup path now runs from ``asg_pix_valid`` through the array's
issue logic into ``fill_ready_q`` (+23.5 ps at SS), and ``fill_ready`` leaves
its flip-flop with 92 ps to spare at the port.
