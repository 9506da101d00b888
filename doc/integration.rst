Seacliff-ME integration notes
=============================

Seacliff-ME is delivered as one hard block, ``seacliff_me``, that contains eight
hardened ``me_engine`` partitions and the spine logic between them. The SoC
carries two such clusters on one register ring. This page lists what the SoC has
to provide around each cluster. With 32 absolute-difference units per engine, a
cluster completes at most 3.32 million block-reference searches per second on
cache hits. Seacliff-ME 64, the derivative with 64 units per engine, is built
for 6.6 million and is integrated in the same way, apart from the points in its
own section below. The beat formats, registers and reset behaviour are in the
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
uncertainty on both clocks. Its SS and FF timing, and every Liberty view
handed over at SS and FF, rest on the SRAM macros' single typical-corner view,
whose delay arcs are derated by 10% and whose setup and hold checks keep their
typical values, so those figures and views are estimates (specification,
Clocks and resets). The two clocks need no phase relation. In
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

A ring reset alone loses the ring access in flight and every byte that reaches
the node while it is in reset, up to edge 4 of the release, packets for other
nodes included. The ring master should repeat the access, keeping in mind that
a write may already have taken effect.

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
revision B, under search load, takes about one beat in two cycles while the
fabric offers them at 32 units (504 per 1,024 cycles in the sustained
workload), and about two in five at 64 units (see Seacliff-ME 64).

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
comes on top of that. The sign-off runs of release 1.1 measured 443.5 mW for
the cluster on its workload (443.9 mW in revision B), with each engine counted
at the 54.5 mW of its own run.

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

Seacliff-ME 64
--------------

Seacliff-ME 64 is the same cluster with 64 absolute-difference units in each
engine. Its cells are named ``seacliff_me_64`` and ``me_engine_64``, so that its
views cannot be mixed up with those of the 32-unit cluster. Clocks, resets,
port timing, the register ring, scan and software are as described above, and
so are its revisions. The figures here come from the derivative's first full
pass (the run record "Seacliff-ME 64, first full pass").

Outline and pins
~~~~~~~~~~~~~~~~

The block is 802.224 x 401.760 um, with engines of 187.92 x 165.51 um, where
the 32-unit block is 753.84 x 399.06 um with engines of 175.932 x 164.160 um.
The layers are the same.

Every port stays on its edge, on the same two layers, and every group stays
near the middle of its edge. The north and south groups therefore move east
by about 24.2 um, half the extra width, and the west and east groups move by
up to about 5 um. The table gives the span of each edge's pins in block
coordinates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - 32 units
     - 64 units
   * - north
     - ``fab_req_*``, ``fab_fill_*``
     - M5, M7
     - x 353.8 to 399.1 um
     - x 378.6 to 423.0 um
   * - west
     - ``cmd_*``, ``pix_*``
     - M4, M6
     - y 181.8 to 213.4 um
     - y 183.1 to 218.7 um
   * - east
     - ``res_*``
     - M4, M6
     - y 195.5 to 204.2 um
     - y 194.8 to 204.0 um
   * - south
     - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_*``
     - M5, M7
     - x 373.3 to 380.5 um
     - x 397.5 to 404.7 um

Within a group the pins were placed afresh, so the derivative's pins are not
the 32-unit pins moved by an offset. Only 105 of the 844 signal pins keep
their distance from the middle of their edge to within 1 um, and 403 changed
between the edge's two layers. The SoC must take every pin's place from the
derivative's own layout.

The engine keeps all its pins on its south edge in M5, but they were placed
afresh for the wider engine as well. The request and fill handshakes moved
from the east half of the edge to its west end, and the result bus from the
west half to the east, so the two engine abstracts differ in more than size.

Power and drop
~~~~~~~~~~~~~~

Each engine draws about 3% more than at 32 units, and the worst drop grows at
both levels. The split still holds: the engine within its 1%, the top within its
2%, and the two worst points together within 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 units
     - 32 units
   * - engine power, engine workload
     - 56.04 mW
     - 54.5 mW
   * - cluster power, cluster workload
     - 457.0 mW
     - 443.5 mW
   * - engine drop, VDD and VSS (share 1%)
     - 0.47%, 0.77%
     - 0.52%, 0.62%
   * - top drop, VDD and VSS (share 2%)
     - 1.52%, 1.44%
     - 1.16%, 1.23%
   * - worst engine and top drop together (3%)
     - 2.29%
     - 1.85%

The engine's VSS drop is the thin figure, because the array's extra
registers and its bank reads draw the extra current.

Fill port in revision B
~~~~~~~~~~~~~~~~~~~~~~~

Revision B defers a fill as at 32 units. An engine holds a fill beat, with
its fill ready low, for up to four cycles while its array reads the beat's
banks, and the held beat holds up the beats behind it, including beats for
other engines. At 64 units every array step reads all eight banks, so a beat
for an engine whose array is working meets a read in every cycle and is held
for the whole four. Under search load the fill channel therefore takes beats
far more slowly than in revision A, and the bound of five cycles from the
port to the engine applies only to beats that meet no hold. The cluster
testbench's sustained workload measured both revisions at 64 units with the
same inputs. While the fabric offers a beat, revision B takes 400.7 beats per
1,024 cycles, against every cycle's beat in revision A. A fill channel model
or system budget for revision B at 64 units should use these figures, and not
revision A's or the 32-unit cluster's.

.. list-table:: Cluster bench, sustained workload, seed 1
   :header-rows: 1

   * - Figure
     - 64 units, revision A
     - 64 units, revision B
     - 32 units, revision B
   * - search rate on hits
     - 6.616 M/s
     - 6.614 M/s
     - 3.314 M/s
   * - search rate, streaming
     - 7.848 M/s
     - 5.522 M/s
     - 5.271 M/s
   * - array utilization, streaming
     - 42.44%
     - 30.23%
     - 51.69%
   * - fill beats taken per 1,024 cycles, streaming
     - 421.4
     - 296.5
     - 275.5
   * - fill beats taken per 1,024 cycles with a beat offered
     - 1,024
     - 400.7
     - 504.4
   * - fill-stall cycles, streaming
     - 0
     - 3,443
     - 2,244
   * - fill beat written after the port, beats without a hold
     - 3 cycles
     - 3 cycles
     - 3 cycles
   * - fill beat written after the port, every beat
     - 3 cycles
     - 19 cycles
     - 19 cycles

Hand-off views
--------------

``make handoff`` gathers the views of both revisions at both widths from the
final databases in ``build/``, each into a folder of its own under
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Make target
     - Cells
     - Source
   * - ``rev_a``
     - ``handoff-a``
     - ``seacliff_me``, ``me_engine``
     - the layouts of the release 1.1 run (record "Release 1.1, commit
       cd76b34"), which are those of release 1.0 to the byte
   * - ``rev_b``
     - ``handoff-b``
     - ``seacliff_me``, ``me_engine``
     - the engine from the ECO stage on those layouts (record "Engine:
       revision B as an ECO on revision A's final layout"), and revision A's
       top layout with it merged in
   * - ``rev_a_64``
     - ``handoff-a-64``
     - ``seacliff_me_64``, ``me_engine_64``
     - the layouts of the derivative's first full pass (record
       "Seacliff-ME 64, first full pass")
   * - ``rev_b_64``
     - ``handoff-b-64``
     - ``seacliff_me_64``, ``me_engine_64``
     - revision B's engine at 64 units, and revision A's top layout at 64
       units with it merged in

Revision B's hand-off stops and lists the files it lacks until the
revision's layouts have been built. Every folder holds the views below, in
which ``ENGINE`` and ``TOP`` are the folder's two cells and ``NAME`` is either.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - cluster abstract
     - ``TOP.lef``
     - outline and signal pins of the final top, the bump sites on M9 as its
       supply pins, every layer blocked over the whole outline
   * - cluster timing
     - ``TOP_SS.lib``, ``TOP_TT.lib``, ``TOP_FF.lib``
     - each written from the final top in a session of its own corner, with
       the engine's model of that corner and the top's extraction, from
       constraints without the driving cell and the scan enable's case
       analysis
   * - GDS
     - ``TOP.gds``, ``ENGINE.gds``
     - the cluster with the eight engines merged in, and the engine alone
   * - netlists
     - ``TOP.v``, ``ENGINE.v``
     - the routed Verilog netlists, with the engine as a cell in the top's
   * - engine abstract
     - ``ENGINE.lef``
     - outline, pins on its south edge and M6 supply straps, every layer up to
       M6 blocked; each strap is given as abutting pieces of at most 10 um, so
       that a drop analysis which feeds a block's power at the middle of each
       supply shape spreads it along the strap
   * - engine timing
     - ``ENGINE_SS.lib``, ``ENGINE_TT.lib``, ``ENGINE_FF.lib``
     - each written in a session of its own corner, from constraints without
       the driving cell and the scan enable's case analysis; the SS and FF
       views are estimates, since the SRAM arcs inside them come from the
       typical-corner SRAM view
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
parasitics with ``read_spef -path u_engineN``. Revision B's top netlist,
constraints, parasitics and abstract are revision A's at each width, since the
top does not change. Its timing models are written again from the same top
with revision B's engine models, so that a change in the engine's arcs
reaches the cluster's model.

The cluster's views
~~~~~~~~~~~~~~~~~~~

The SoC places the cluster from ``TOP.lef`` and times it with
``TOP_CORNER.lib``. The abstract has the outline of the final layout, the 844
signal pins on M4 to M7 where that layout put them, and VDD and VSS as 50 bump
sites each, where every site is the net's M9 straps under a 10 um square. The
engine's abstract cuts its supply straps into pieces of at most 10 um, and the
same cut leaves every bump site whole. Every layer from M1 to M9 is blocked
over the whole outline, so the SoC routes nothing across the cluster and feeds
it at the bump sites alone.

The timing model is one cell with the arcs below.

.. list-table::
   :header-rows: 1

   * - Arc
     - Content
   * - setup and hold on every input
     - the path from the pin to its registers, less the insertion delay of
       their clock (``core_clk`` or ``ring_clk``)
   * - clock to output
     - the clock tree, the launching register and the path to the pin
   * - clock tree path
     - the least and the greatest insertion delay of the clock tree (350
       and 478 ps at SS with 32 units)
   * - ``scan_en`` to ``scan_out``
     - the gates that hold the chain outputs low in functional use
   * - minimum period and pulse width
     - of each clock

A few points differ from the cluster's own constraints:

- Delay arcs, the clock tree path included, are written without the
  cluster's derate of 5%, and the check arcs with it. The SoC's own
  ``set_timing_derate -cell_delay`` must therefore cover the cluster's cell.
- No input has a driving cell in the model, so its tables are read at the
  SoC's own input and clock slews.
- ``scan_en`` is free, so the scan outputs keep their arcs. ``scan_mode`` is
  held at 0, so the reset ports reach only their synchronizers.
- The timer leaves out exceptions with ``-through`` or ``-to``. The reset ports
  therefore carry plain setup and hold arcs, where the cluster's constraints
  bound them to one cycle and waive hold. The SoC should time them as the
  asynchronous inputs they are.

The table compares the model's worst arc in each port group at SS with the
port budgets above. An input arc counts from the clock edge at ``core_clk``,
so the cluster takes the arc plus its mean clock arrival L, and the budget
leaves it the cycle less 35 ps of uncertainty and the outside share. An
output arc is derated by 5% and counted from L. L is the mean register clock
arrival of the final top at SS with the same constraints, 460.1 ps with 32
units and 441.5 ps with 64. Output arcs are read at 10 fF, and every slew at
0. ``make view-arcs`` writes the table and both figures of L, here from
revision A's hand-off folders and final tops in the build folder of the
release run of commit 831bb63.

.. list-table:: Worst model arcs at SS against the budgets
   :header-rows: 1

   * - Ports
     - Budget
     - Arc, 32 units
     - Left, 32 units
     - Arc, 64 units
     - Left, 64 units
   * - ``fab_fill_*`` inputs (setup)
     - 765 ps
     - -143.3 ps
     - 59.2 ps
     - -154.5 ps
     - 89.0 ps
   * - ``fab_req_ready`` (setup)
     - 765 ps
     - -173.2 ps
     - 89.1 ps
     - -163.3 ps
     - 97.9 ps
   * - ``cmd_*``, ``pix_*`` inputs (setup)
     - 470 ps
     - -116.9 ps
     - 327.8 ps
     - -109.2 ps
     - 338.7 ps
   * - ``res_ready`` (setup)
     - 530 ps
     - -119.4 ps
     - 270.3 ps
     - 6.3 ps
     - 163.2 ps
   * - ``fab_req_*`` outputs (clock to output)
     - 765 ps
     - 677.0 ps
     - 125.2 ps
     - 685.2 ps
     - 98.0 ps
   * - ``fab_fill_ready`` (clock to output)
     - 765 ps
     - 633.6 ps
     - 170.9 ps
     - 631.6 ps
     - 154.3 ps
   * - ``cmd_ready``, ``pix_ready`` (clock to output)
     - 470 ps
     - 879.2 ps
     - 208.0 ps
     - 726.0 ps
     - 350.2 ps
   * - ``res_*`` outputs (clock to output)
     - 530 ps
     - 849.6 ps
     - 179.0 ps
     - 751.0 ps
     - 263.9 ps

Every group fits its budget, and the fabric ports leave the least. We also
timed the final top itself with the same constraints and every port delay at
0. The setup arcs agreed with it to 0.01 ps, the clock to output arcs to
1.6 ps once derated, and at FF the hold arcs to 0.01 ps. Timing the layout
against the budgets leaves up to 36 ps less than the table, because that count
takes the latest arrival of the budgets' reference register for an input and
its earliest for an output. At FF the tightest input hold arc
(``pix_data[137]`` with 32 units, ``fab_fill_data[192]`` with 64) asks for
237 and 228 ps of hold at the pin, against a mean clock arrival of 286 and
272 ps, so a minimum outside delay of 0 from that arrival holds with 41 and
35 ps to spare.

Each folder is checked as soon as it is written, and the hand-off fails on
any miss. Every view in the table must be there, not empty, and name the
folder's own cell: the top cell of each GDS, the macro of each LEF, the
library, cell and nominal voltage of each corner's Liberty at both levels, the
module of each netlist, the design of each SPEF and SDC. The top's netlist must place
eight instances of the folder's engine, and the top's GDS must hold eight of
them, whose cell has the same count of shapes and instances as the engine's
own GDS beside it. This catches a view of the other width or corner under
the right file name, and a top merged with another engine. The verdicts are
in ``build/handoff/FOLDER_check.log``. ``make test-check-handoff`` builds a
64-unit folder into which 32-unit views of both levels (the cluster's typical
model among them), the engine's slow model under the fast corner's name, a
missing and an empty file were mixed, and sees the check refuse it for
exactly those seven reasons. The hand-off runs its sessions at two threads,
so that its logs repeat to the byte.
