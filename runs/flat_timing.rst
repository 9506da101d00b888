Flat timing of the routed cluster
=================================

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
extracted wires.

The first run of the check read the constraints before the tree was marked
as built, so the port budgets counted from an ideal clock and every output
port missed by up to 381 ps. The check now sets the tree as built before it
reads the constraints, as the layout stages do.
