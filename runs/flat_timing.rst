Flat timing of the routed cluster
=================================

.. note::
   Timing figures at SS and FF in this record are estimates wherever a path
   or check includes an SRAM arc: the three SRAM macros have only a view
   characterized at the typical corner, whose delay arcs are derated by 10%
   and whose setup and hold checks keep their typical values (specification,
   Clocks and resets).

The project's flat timing check (``make check-flat-timing``) reads the
final top netlist and eight copies of the final engine netlist, each engine's
parasitics at its instance path (``read_spef -path``), and the top's
constraints with the clock tree built. It runs one corner a session, as the
sign-off command does, in both modes. The engine is the layout of its fifth
whole sign-off run (flow of commit ``62dde45``), and the top was rebuilt on
that engine's views with the flow of commit ``be42ae4``, the layout that the
top's first whole sign-off run reads.

.. list-table:: Worst slack across the hierarchy (ps)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +50.5
     - +25.5
     - +212.7
     - +10.4
   * - shift
     - +417.9
     - +25.5
     - +806.3
     - +10.4

The worst setup path is the fabric request output, which the top alone
also reads as its worst (``u_refill_arb.fab_req_data[57]`` to
``fab_req_data[57]``, +50.5 ps at SS). The worst hold is in the top's
dispatcher (``u_dispatch.asg_pix_data[211]`` to ``asg_pix_data[233]``,
+10.4 ps at FF). No path inside an engine is among the five worst of any
group, so the 14 ps hold margin left in the engine covers the few
picoseconds that the hierarchy costs.

The 868 drivers without parasitics are unloaded outputs (the carry outputs
of full adders whose nets have no sink), so no loaded net goes without
extracted wires. The release layouts of both widths are covered in the
section on nets across the engines' edges below.

The first run of the check read the constraints before the tree was marked
as built, so the port budgets counted from an ideal clock and every output
port missed by up to 381 ps. The check now sets the tree as built before it
reads the constraints, as the layout stages do.

Nets across the engines' edges
------------------------------

A net that joins the top and an engine is extracted in two pieces: the top's
wire up to the engine pin, in the top's SPEF, and the engine's port net from
the port inwards, in the engine's SPEF. Seacliff-ME 64's first pass read the
660 drivers without parasitics of its flat run as these nets, timed on wire
load. They are not. On the release layouts at both widths every driver
without parasitics has no load at all:

.. list-table:: Drivers without parasitics, by level, cell and pin
   :header-rows: 1

   * - Kind
     - 32 units
     - 64 units
   * - top, full adder carry output (``FAx1/CON``)
     - 4
     - 4
   * - engines, full adder carry output (``FAx1/CON``)
     - 520 (65 an engine)
     - 464 (58 an engine)
   * - engines, tag SRAM read bits 34 to 45 (``fakeram_32x46/rd_out``)
     - 192 (12 a tag SRAM)
     - 192
   * - total
     - 716
     - 660

Each net of these has one pin, the driver, so nothing is timed through it.
The adders' carries differ with the synthesized arithmetic of each width, and
the tag SRAM is 46 bits wide for a 34-bit tag. The 868 of the record above
came from an earlier engine.

The timer already joined the two pieces of each boundary net when it read the
engine's SPEF at each instance path. The net on ``u_engine0/asg_cmd_ready``
at 64 units carries 6.80 fF in the top's piece and 0.31 fF in the engine's,
and the timer's report gives 7.11 fF of wire and a pi model whose resistance
covers both pieces. What the check could not see was a missing piece: with
the engine's 816 port nets left out of its SPEF, the timer still reported no
driver with parasitics in part, only 128 more drivers without parasitics (the
engine outputs with no wire at the top), and the 64-unit run at SS still
passed, with its worst setup moved from +30.5 to +40.5 ps:

.. code-block:: text

   flat_timing PASS: func slow, worst slack setup slow 40.5 ps, hold slow 33.5 ps, 788 drivers without parasitics

The timing session alone cannot see it either, since the 128 drivers have no
load. The joining described next refuses that input at once, on each of the
engine's 816 ports and 6,528 engine pins (7,344 faults, the first
``engine port asg_cmd_data[0] has no net``).

The check now joins the pieces itself. A first session of the timer links the
netlists and writes each engine pin with its top net and the number of pins
on it. ``scripts/stitch_spef.py`` then writes, into the check's folder, one
SPEF in the top's scope in which every net on an engine pin is one network,
the engine's nodes and pins renamed under the instance and joined at the pin,
and a copy of the engine's SPEF without its port nets, which the timing
sessions read at each instance path. The joining stops, and the check fails,
when an engine pin has no port net in the engine's SPEF, when a top net with
more than one pin has no piece in the top's SPEF, when the SPEF and the
netlist put an engine pin on different nets, or when a joined net does not
hang together on its resistors. The timing sessions then fail on any driver
without parasitics whose net has a load, and list the others by level, cell
and pin in the log.

.. list-table:: Joined nets
   :header-rows: 1

   * - Level pair
     - Nets joined
     - Engine pins
     - Of them with no top wire
   * - ``seacliff_me``, ``me_engine``
     - 4,306
     - 6,528 (816 an engine)
     - 128 (``res_data[127:112]`` of every engine, unused at the top)
   * - ``seacliff_me_64``, ``me_engine_64``
     - 4,354
     - 6,528
     - 128

The slacks did not move by a tenth of a picosecond, because the timer had
been joining the pieces in the same way. The worst paths and their reports
are the same to the digit. The joined SPEF writes the summed capacitance at
each engine pin to six digits, which moves the 64-unit worst setup by less
than a femtosecond.

.. list-table:: Worst slack before and after joining (ps), ``make check-flat-timing`` at four threads
   :header-rows: 1

   * - Width, mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Drivers without parasitics
     - Run time
   * - 32 units, func, before and after
     - +33.3
     - +35.7
     - +201.3
     - +14.3
     - 716, none loaded
     - 51 s before, 72 s after
   * - 32 units, shift, before and after
     - +420.3
     - +35.7
     - +817.2
     - +14.3
     - 716
     -
   * - 64 units, func, before and after
     - +30.5
     - +33.5
     - +206.7
     - +13.6
     - 660, none loaded
     - 53 s before, 73 s after
   * - 64 units, shift, before and after
     - +431.3
     - +33.5
     - +820.5
     - +13.6
     - 660
     -

The 64-unit figures come from ``make DESIGN=seacliff_me_64 check-flat-timing``
(the flat-timing check of ``make own-checks-64``). The extra 20 s are the
linking session and the joining (5 s). Two bad inputs were added to
``make test-own-checks``, and both are refused:

.. code-block:: text

   flat_boundary_net refused: flat_timing FAIL: parasitics not joined, stitch_spef: top net _06868_ on u_engine0/asg_cmd_ready, 2 pins in all, has no parasitics in build/checks/cases/flat_boundary_net/seacliff_me.spef
   flat_engine_net refused: flat_timing FAIL: func slow, 8 loaded nets without parasitics, such as u_engine0/rebuffer1963/Y u_engine1/rebuffer1963/Y u_engine2/rebuffer1963/Y u_engine3/rebuffer1963/Y u_engine4/rebuffer1963/Y

The first leaves the top's net on engine 0's command ready pin out of the
top's SPEF, the second the net on bank 0's write enable out of the engine's.
An engine SPEF with one port net broken at its port was also refused, once,
by hand: each of the eight joined nets on ``asg_cmd_ready`` fell apart into
two parts.

The timer's own count of drivers with parasitics in part stays in the check,
but it is no guard against a load left out of a network: a joined net with
its only top load taken out of the SPEF was still counted as whole.
