Seacliff-ME integration notes
=============================

Seacliff-ME is delivered as one hard block, ``seacliff_me``, that contains eight
hardened ``me_engine`` partitions and the spine logic between them. The SoC
carries two such clusters on one register ring. This page lists what the SoC has
to provide around each cluster. With 32 absolute-difference units per engine, a
cluster completes at most 3.32 million block-reference searches per second on
cache hits. The beat formats, registers and reset behaviour are in the
Seacliff-ME interface document, and the derivations behind the figures below are
in the Seacliff-ME specification.

Outline and pins
----------------

The block is a rectangle of 753.84 x 399.06 um, with engines of 175.932 x
164.160 um, in the layouts of the closure runs. The cluster uses
M1 to M7 for signals and M8 and M9 for its power grid, so the SoC should route
no signals over it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``fab_req_*``, ``fab_fill_*``, centred on the block
   * - west
     - ``cmd_*``, ``pix_*``
   * - east
     - ``res_*``
   * - south
     - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``, in the middle of the edge

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional use
     - Scan shift
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz

The cluster's timing allows 35 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks. The two clocks need no phase relation. In
functional use ``scan_en`` and ``scan_mode`` must be held at 0, and the SoC's
clock tree must balance the cluster's ``core_clk`` insertion delay, which the
Liberty view gives, against the flops that talk to the cluster's ports.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released asynchronously. Each must be held for at least four cycles of its
own clock. The cluster synchronizes both, and either may be given alone.

When ``core_rst_n`` is asserted alone, every search and every owed fill is lost,
so three things must happen in the SoC at the same time:

- The fabric stop's read channel for this cluster is reset with ``core_rst_n``.
  Fills carry no transaction ID, and a beat owed from before the reset would
  otherwise be taken as the answer to a new request.
- The command and pixel sources restart at a block boundary. After release the
  first command and the first pixel beat must both begin a new block, which the
  cluster numbers 0.
- The result sink drops a search whose three beats had not all left before the
  reset.

A ring reset alone loses only the ring access in flight. The ring master should
repeat it, keeping in mind that a write may already have taken effect.

Port timing
-----------

Budgets give the share of the 1.176 ns cycle that belongs to the SoC, counted
from the mean clock arrival at the cluster's port registers. Minimum delays
are 0. Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 10 fF, so the SoC must drive no weaker and load no heavier, or
add a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share
     - Applies to
   * - ``fab_*``
     - 765 ps (65%)
     - inputs and outputs
   * - ``cmd_*``, ``pix_*``
     - 470 ps
     - inputs and ``cmd_ready``, ``pix_ready``
   * - ``res_*``
     - 530 ps
     - outputs and ``res_ready``
   * - ``ring_*``
     - 45% of the ``ring_clk`` period
     - inputs and outputs
   * - ``scan_*`` in scan shift
     - 45% of the 10 ns period
     - inputs and outputs

The fabric ports get the large share because the fabric stop sits across the
video subsystem and its hop has no retiming stage. Inside the cluster those
ports are bare flip-flops.

Fabric
------

The cluster sends at most one tile request every two cycles. The fabric must
return eight fill beats per request, in request order, and may send them back
to back. ``fab_fill_ready`` comes from a register, so the cluster can still take
two beats after it falls. In revision A it is low only in reset.

Every fill beat is written into its engine within five cycles of its transfer
at the port. In revision B an engine may hold a fill beat for up to four cycles
while its array reads the same bank, and this holds up the beats behind it,
including beats for other engines. The bound of five cycles then applies to
every beat whose path meets no such hold between its transfer and its write.
A fill channel model or a system budget should therefore expect that
revision B, under search load, takes roughly one beat every five cycles (an
estimate until the workload figures are in).

Register ring
-------------

Each cluster is one node on the daisy-chained ring and adds one ``ring_clk``
cycle of delay. ``ring_node_id`` is a strap that must be tied to a different
value in each of the two clusters, and the ring master addresses a cluster by
that value in the packet header. An access answered with status 0x02 (core in
reset) was not made. One answered with 0x04 (no answer in time) may still take
effect.

Software
--------

After a reference picture has been rewritten, software must send an invalidate
command before the first search command that uses the new picture. Otherwise
the engines may keep serving tiles of the old picture, because a tile is
tagged only by its reference index and position. The invalidate waits until
all earlier searches have finished and every owed fill has arrived, so it costs
a short drain of the cluster. It must come between blocks, because the cluster
drops any command other than a search that arrives inside a block. A block
also ends at its fourth search command, whether or not that has ``last`` set.

Scan
----

The cluster has 19 chains on ``scan_in`` and ``scan_out``. Chains 0 to 15 belong
to the engines (engine *e* has chains 2e and 2e+1), 16 and 17 to the top's core
logic, and 18 to the ring node. In scan shift the tester drives both clocks at
100 MHz and holds ``scan_en`` and ``scan_mode`` at 1.

Power
-----

The cluster runs from one 0.7 V supply and is fed through bump sites on M9 at a
pitch of 75 um for each of VDD and VSS. Its static drop is held to 3% from the
bump sites to the cells, so the SoC's own supply network above those sites
comes on top of that. The power estimate is about 400 mW for the cluster, at
the synthesized cell counts. It rests on an assumed 1 uW per logic cell and
will be replaced by a figure from the workload's activity.

Revisions
---------

Two revisions are delivered with the same outline, pins and power grid.

.. list-table::
   :header-rows: 1

   * - Revision
     - Fill that meets an array read on its bank
   * - A
     - The fill is written at once and the array repeats its read one cycle
       later.
   * - B
     - The fill waits up to four cycles with the engine's fill ready low, then
       is written.

Revision B changes only the bank arbitration inside each engine. It adds
under a hundred cells per engine and leaves the ports and their behaviour as in
revision A, apart from the fill timing described under Fabric. Each is signed
off on its own. In release 1.1 revision A passes at both levels and revision
B's engine passes, while revision B's top is still open on the mutation check
of its testbench (see the README), which does not touch its layout.

Hand-off views
--------------

``make handoff`` gathers the views of both revisions under
``build/handoff/rev_a`` and ``build/handoff/rev_b`` from the final databases in
``build/``. Revision A's come from the layouts of the release 1.1 run
(``runs/release_1_1.rst``), which are those of release 1.0 to the byte. Revision B's engine comes from the ECO stage on
those layouts (``runs/me_engine_eco.rst``), and its top is revision A's top
layout with revision B's engine merged in.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``seacliff_me.gds``, ``me_engine.gds``
     - the cluster with the eight engines merged in, and the engine alone
   * - netlists
     - ``seacliff_me.v``, ``me_engine.v``
     - the routed Verilog netlists, with the engine as a cell in the top's
   * - engine abstract
     - ``me_engine.lef``
     - outline, pins on its south edge and M6 supply straps, every layer up to
       M6 blocked; each strap is given as abutting pieces of at most 10 um, so
       that a drop analysis which feeds a block's power at the middle of each
       supply shape spreads it along the strap
   * - engine timing
     - ``me_engine_SS.lib``, ``me_engine_TT.lib``, ``me_engine_FF.lib``
     - each written in a session of its own corner, from constraints without
       the driving cell and the scan enable's case analysis
   * - parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - one extraction of each final layout, the same for every corner, since
       the kit has one set of RC rules
   * - constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the constraints of each mode and level, written out resolved by the
       timer, so that they source nothing

At the top the engine is a hard macro. The top's own layout reads its LEF, and
the top is timed with its Liberty, whose arcs include the engine's clock tree
and its paths to and from its ports. The top's synthesis and layout use a
budget model in place of the slow Liberty, with every port group at its
budget (see the specification's Engine port budgets), so that a new top
layout keeps to the shares that the engine was signed off against. It is
written into the engine's build and is not a hand-off view. For flat timing, read the top's netlist
with the engine's netlist for each of the eight instances, and each instance's
parasitics with ``read_spef -path u_engineN``. Revision B's top netlist and
constraints are revision A's, since the top does not change.
