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

![Finished cluster: eight engines in two rows around the spine, fabric wires over the top row on M7](runs/seacliff_me_final.png)

The plan is in [doc/specification.rst](doc/specification.rst), the ports,
formats and registers in [doc/interface.rst](doc/interface.rst), what chip
integration must do in [doc/integration.rst](doc/integration.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst). Run
records are in [runs/](runs/), with the table of deciding runs in
[runs/runs.rst](runs/runs.rst).

## Targets and results

The RTL is frozen at commit `7cbf9ed` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
Engine layout figures are from its fifth whole sign-off run, on the flow of
commit `62dde45` ([runs/me_engine_ir.rst](runs/me_engine_ir.rst),
[runs/signoff.csv](runs/signoff.csv)). Top figures are from its first whole
sign-off run, on the top flow of commit `be42ae4` with that engine's views
([runs/seacliff_me_first_signoff.rst](runs/seacliff_me_first_signoff.rst)).
Bench figures are from the bench of commit `1bad55a`. SS is 0.63 V and 100 C
with 5% OCV; uncertainty is 35 ps for setup and 8 ps for hold.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (engine) | 1.176 ns, slack >= 0 | +133.0 ps, extracted | engine sign-off, run 5 |
| Hold at FF (engine) | slack >= 0 | +12.2 ps | engine sign-off, run 5 |
| Core clock, setup at SS (top, engine views) | 1.176 ns, slack >= 0 | +67.4 ps, extracted | top sign-off, run 1 |
| Hold at FF (top, engine views) | slack >= 0 | +9.9 ps | top sign-off, run 1 |
| Flat timing, eight routed engines | slack >= 0, both modes | setup +50.5 ps at SS, hold +10.4 ps at FF | `check-flat-timing` ([runs/flat_timing.rst](runs/flat_timing.rst)) |
| Clock skew at port registers | the sign-off command's window | engine 15.2 ps of 58.8; top 16.9 ps of 58.8 | both sign-off runs |
| Port budgets, derates, uncertainty | the specification's | sdc, constrained and exceptions pass at both levels | both sign-off runs |
| Engine utilization | 55% | 55.3% floorplan, 63.5% routed (open) | `check-utilization` on run 5's layout |
| SLVT share | at most 35% | engine 3.0%, top 10.6%, routed | `check-slvt` |
| Static IR drop | engine 1%, top 2%, sum 3% | engine 0.91% (VDD), 0.86% (VSS); top 0.53%; sum 1.44% | both sign-off runs, `check-ir-split` |
| DRC, LVS, routing, slew and capacitance | clean | engine clean on its sampled windows; top: 64 M4 spacing markers in every engine's layout (open), LVS, routing, slew and capacitance clean | both sign-off runs |
| Equivalence and RTL match | proved | proved at both levels | both sign-off runs |
| Scan shift, 19 chains | every chain shifts | passes on both final layouts | `check-scan-shift` |
| Four-state reset, no control output unknown | none | RTL and synthesized netlists pass; final layouts fail on scan_out (open) | `check-reset-x*` |
| Fill beat written after the port | at most 5 cycles | 3 cycles worst, no stall (revision A) | bench, test=workload |
| Search rate on hits | 6.6 M/s (locked goal, 64 units) | 3.32 M/s at 32 units, every array busy | bench, test=workload |
| Array utilization, streaming (revision A) | measured | 61.14% | bench, test=workload |
| Fill-stall cycles, streaming (revision A) | measured | 0 | bench, test=workload |
| Engine size | plan 26,000, ceiling 52,000 cells | 34,819 synthesized, 45,181 routed | engine sign-off, run 5 |
| Top size | plan 14,000, ceiling 28,000 cells | 17,285 synthesized, 33,641 routed | top sign-off, run 1 |
| Engine power | measured | 54.3 mW on the workload | engine sign-off, run 5 |
| Coverage | 90% lines and branches | engine 99.9% and 99.7%; top 99.0% and 98.5% | engine run 5, CI |
| Mutants caught | 85% of 30, 70% of 20 in control | engine 24 of 30 (open), 17 of 20; top 26 of 30, 14 of 20 | CI, bench of `1bad55a` |

## Status

Revision A is not signed off. Both levels have been taken to GDS and through
a whole sign-off run, and the first full pass is complete.

- Closed: specification, interface, integration notes, review table; protocol
  models; RTL of every unit, frozen; the cluster testbench (eleven runs, all
  passing) with its reference model and unit benches; constraints of both
  modes at both levels; scan chains stitched by location at both levels;
  designed clock trees at both levels; the engine routed to GDS with every
  check of its fifth whole sign-off run passing except mutants (open) and
  record (whose recorded setup figure was then rewritten); the top
  routed to GDS with the eight engines merged, with no global-route overflow
  and no router violation; engine views by corner, each in a session of its
  own; the project's own checks, each seen to refuse a bad input; flat timing
  across the routed cluster; `make signoff`, whose steps have each run in
  this pass, though the target has not yet run end to end as one command.
- `ARRAY_UNITS` is 32: the trial synthesis gave 41,013 cells per engine at
  64 units and 34,831 at 32, against the planned 26,000
  ([runs/sizing.rst](runs/sizing.rst)). Throughput is therefore half the
  64-unit figure, which the requirements allow; the locked goal of 6.6 M/s
  states the 64-unit figure and stays in `signoff/pending`.
- Open on the engine: mutants (24 of 30; five survivors never show at the
  cluster ports and one needs a deeper queue case), and the routed
  utilization of 63.5%, since the outline was sized from the synthesized
  area. The outline that 55% gives is in the specification.
- Open on the top: its first whole run ends SIGNOFF FAIL with 24 checks
  passing, setup +67.4 ps and hold +9.9 ps through the engine views. Gate
  simulation stops at the first edge on an engine RTL assertion from random
  and all-ones starts; DRC finds 64 M4 spacing markers (M4.S.2) on its
  sampled windows, all inside the engines, at the M4-M5 vias of the bank
  grid beside bank 7's pins, which the engine's own sampled DRC did not
  reach; levels fails because the engine's whole run is not PASS; record
  had no top row until the run after it. The pixel broadcast reaches
  engines 3 and 7 about 930 ps after the clock, beyond the engine's 470 ps
  input budget (see the specification).
- Open at both levels: on the final layouts `scan_out` is unknown in
  functional mode, because the chains end on flip-flops without reset.
- Not started: revision B (the ECO) and the hand-off views of both
  revisions.

Every miss stands in [signoff/pending](signoff/pending) with its figure.

## Using the repository

The test command is

    make ci

which CI runs through `.ci/run`. It runs the unit benches; the cluster
testbench with coverage and mutants at both levels through the sign-off
command; the engine's flow through routing with its floorplan check and an
equivalence proof of the placed netlist against the RTL; the engine's views
and the top's placement with its floorplan check; and the early constraint
checks of both levels. `make model` runs the protocol models (outside CI;
needs Debian's `rumur`).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command whole on each, then the project's own checks (four-state
reset, utilization, SLVT share, IR-drop split, scan shift at both levels and
flat timing), and lists every step that did not pass. It takes about three
hours on four cores. Single stages: `make DESIGN=me_engine synth floorplan
place cts route finish gds views`, `make DESIGN=seacliff_me synth floorplan
place cts route finish gds`, `make final-image`, `make equiv`, and each own
check (`check-reset-x`, `check-scan-shift`, `check-slvt`,
`check-utilization`, `check-ir-split`, `check-flat-timing`, with their bad
inputs in `test-own-checks`). Results go to `build/`, which may be a link to
a cache folder; every stage reruns when the content of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst); nothing outside `tools/` names them.
