# Seacliff-ME

Seacliff-ME is the motion-estimation search cluster of an HEVC/VVC encoder
SoC, built in ASAP7 for 850 MHz. It takes 16x16 luma blocks with one to four
reference commands each, runs a 256-candidate integer full search per block
and reference, and returns the best cost and motion vector of each of the
nine HEVC partitions, in block order. The cluster (`seacliff_me`) holds eight
hardened search engines (`me_engine`, twelve SRAM macros each, 96 in all) and
a spine that dispatches blocks, arbitrates tile refills onto one fabric read
channel, routes fills and collects results; a daisy-chained register ring
reaches its configuration and counters.

![Placed cluster: eight engines in two rows around the spine](runs/seacliff_me_placed.png)

The plan is in [doc/specification.rst](doc/specification.rst), the ports,
formats and registers in [doc/interface.rst](doc/interface.rst), what chip
integration must do in [doc/integration.rst](doc/integration.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst). Run
records are in [runs/](runs/).

## Targets and results

Figures are from the runs named. The RTL of the engine is that of commit
`aa1f533`, and of the top that of `7cbf9ed`. The engine's layout figures come
from its third whole sign-off run ([runs/signoff.csv](runs/signoff.csv)), on
the flow of commit `2ea5d24`, and the bench figures from the runs of commit
`5031ba9`. SS is 0.63 V and 100 C with 5% OCV; uncertainty is 35 ps for setup
and 8 ps for hold.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (engine) | 1.176 ns, slack >= 0 | +76.4 ps after routing, extracted | engine sign-off, run 3 |
| Hold at FF (engine) | slack >= 0 | +4.7 ps | engine sign-off, run 3 |
| Core clock, setup at SS (top) | 1.176 ns, within 59 ps at placement | +38.6 ps placed (ideal clocks), hold +11.4 ps; -97.1 ps after the first tree | top placement run 3; top_clock_tree.rst |
| Port budgets, derates, uncertainty | the specification's | constraints judged clean (sdc, constrained, exceptions) at both levels | engine sign-off run 3; top early run |
| Engine utilization | 55% | 55.3% floorplan, 58.4% placed, 61.7% routed | engine flow (runs/placement.rst) |
| SLVT share | at most 35% | engine 1.0% routed, top 9.2% placed | own check `check-slvt` |
| Static IR drop | 1% engine, 2% top | engine 1.29% (VDD), 1.18% (VSS); top not run | engine sign-off, run 3 |
| Fill beat written after the port | at most 5 cycles | 3 cycles worst, no stall (revision A) | bench, test=workload |
| Search rate on hits | 6.6 M/s (locked goal, 64 units) | 3.32 M/s at 32 units, every array busy | bench, test=workload |
| Array utilization, streaming (revision A) | measured | 61.14% | bench, test=workload |
| Fill-stall cycles, streaming (revision A) | measured | 0 | bench, test=workload |
| Engine size | plan 26,000, ceiling 52,000 cells | 34,819 synthesized | engine sign-off, run 3 |
| Top size | plan 14,000, ceiling 28,000 cells | 17,024 synthesized | top synthesis |
| Engine power | measured | 54.3 mW on the workload | engine sign-off, run 3 |
| Coverage | 90% lines and branches | 99.0% lines, 98.0% branches | top, bench with test=one_engine |
| Mutants caught | 85% of 30, 70% of 20 in control | engine 22 of 30 and 17 of 20; top 20 of 30 and 15 of 20 | mutant runs with test=one_engine |
| DRC, LVS, routing, slew and capacitance (engine) | clean | clean | engine sign-off, run 3 |
| Equivalence, placed engine against RTL | proved | proved in about 25 s | CI, `make equiv` |

## Status

Revision A is not signed off. What stands:

- Closed: specification, interface, integration notes, review table; protocol
  models; RTL of every unit; the cluster testbench (eleven runs, all
  passing) with its reference model and unit benches; constraints of both
  modes at both levels; the engine through routing, GDS and a whole sign-off
  run; the top through placement with eight engine abstracts; the project's
  own checks (four-state reset simulation, scan shift through all 19 chains,
  utilization, SLVT share, IR-drop split, flat timing, floorplan targets of
  both levels), each seen to refuse a bad input.
- `ARRAY_UNITS` is 32: the trial synthesis gave 41,013 cells per engine at
  64 units and 34,831 at 32, against the planned 26,000
  ([runs/sizing.rst](runs/sizing.rst)). Throughput is therefore half the
  64-unit figure, which the requirements allow; the locked goal of 6.6 M/s
  states the 64-unit figure and stays in `signoff/pending`.
- Open on the engine: its third whole sign-off run passes 24 checks and
  fails IR drop (1.29% against the engine's 1% share, at a tag SRAM near the
  spine edge) and structure, with mutants open (22 of 30 caught). The
  structure items (the request format's zero bits and the command's
  reserved bits) are now listed with their reasons, but no run has
  confirmed that yet. Routed utilization is 61.7% against 55%, because the
  outline was sized from the synthesized area.
- Open on the top: its first clock tree misses setup by 97 ps on the engine
  scan outputs and hold by 62 ps at the fabric capture registers, and global
  route overflows 23 times at the middle channel
  ([runs/top_clock_tree.rst](runs/top_clock_tree.rst)); routing, GDS, a whole
  sign-off run and flat timing with the routed engines are still to come;
  mutants (20 of 30 caught). The pixel
  broadcast reaches engines 3 and 7 about 930 ps after the clock, beyond the
  engine's 470 ps input budget (see the specification).
- Not started: revision B (the ECO) and the hand-off views of both
  revisions. The RTL is not frozen yet.

Every miss stands in [signoff/pending](signoff/pending) with its figure.

## Using the repository

The test command is

    make ci

which CI runs through `.ci/run`. It runs the unit benches, the cluster
testbench with mutants at both levels through the sign-off command, the
engine's flow through placement with its floorplan check and an equivalence
proof of the placed netlist against the RTL, the engine's views and the top's
placement, and the early constraint checks of both levels. `make model` runs
the protocol models (outside CI; needs Debian's `rumur`).

Other targets: `make DESIGN=me_engine synth floorplan place cts route finish`,
`make DESIGN=seacliff_me views synth floorplan place`, `make equiv`, and the
project's own checks (`check-reset-x`, `check-scan-shift`, `check-slvt`,
`check-utilization`, `check-ir-split`, `check-flat-timing`,
`test-own-checks`). Results go to `build/`, which may be a link to a cache
folder; every stage reruns when the content of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst); nothing outside `tools/` names them.
