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

## Status

Revision A's engine is signed off: its whole run in the release run of
commit `a2f0185`, from a clean checkout by `make signoff`, ends
`SIGNOFF PASS` with 28 checks passing ([runs/release_signoff.rst](runs/release_signoff.rst)).
The top is not signed off. Its whole run in the same release run passed 28
checks, DRC on 608 windows, levels and the locked goals among them, and failed
IR drop alone (4.21% against its 2% share), now that the engines' power is
counted at the top. Revision B exists as patches and an ECO stage
and is not signed off: its engine misses setup at
`fill_ready` by 242.6 ps, because revision B's `fill_ready` follows the
array's reads in the same cycle and that path does not fit beside the top's
use of the port (see Revision B below). No release 1.0 is declared.

The closure of revision A, class by class, is in
[runs/closure.rst](runs/closure.rst), and what remains open is listed in
[signoff/pending](signoff/pending) and below.

## Targets and results

Revision A figures are from the release run of commit `a2f0185`
([runs/release_signoff.rst](runs/release_signoff.rst)), which built both
levels from a clean checkout and ran the sign-off command whole on each and
every own check; its records are in [runs/signoff.csv](runs/signoff.csv).
Revision B figures are from the ECO stage on that run's engine and from
revision B's bench runs ([runs/me_engine_eco.rst](runs/me_engine_eco.rst),
[runs/revision_b.rst](runs/revision_b.rst)). SS is 0.63 V and 100 C with 5%
OCV; uncertainty is 35 ps for setup and 8 ps for hold.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sign-off verdict, engine | `SIGNOFF PASS` | PASS, 28 checks | not signed off: slack and electrical fail at `fill_ready`, run stopped after 80 min | release run; revision B engine run |
| Sign-off verdict, top | `SIGNOFF PASS` | FAIL: 28 checks pass, IR drop fails | not run | release run |
| Core clock, setup at SS (engine) | 1.176 ns, slack >= 0 | +41.5 ps, extracted | -242.6 ps (flow's report) | release run; ECO stage |
| Hold at FF (engine) | slack >= 0 | +13.5 ps | +13.2 ps (flow's report) | release run; ECO stage |
| Core clock, setup at SS (top, engine views) | 1.176 ns, slack >= 0 | +95.9 ps, extracted | not run | release run |
| Hold at FF (top, engine views) | slack >= 0 | +9.3 ps | not run | release run |
| Flat timing, eight routed engines | slack >= 0, both modes | setup +78.3 ps at SS, hold +10.3 ps at FF | not run | `check-flat-timing`, release run |
| Engine port budgets on the routed cluster | within budget | two groups over: fills by 3.7 ps, results and requests by 28.7 ps (open) | not run | `check-port-budgets`, release run |
| Clock skew at engine port registers | 58.8 ps | 12.3 ps | not run | release run |
| Engine outline | die at most 29,100 um2 | 175.932 x 164.160 um, 28,881 um2 | frozen | release run |
| Top outline | die at most 302,700 um2 | 753.84 x 399.06 um, 300,827 um2 | frozen | release run |
| Engine utilization, routed | 55% (band 52 to 58%) | 55.8% | frozen | `check-utilization`, release run |
| SLVT share | at most 35% | engine 2.5%, top 14.7% | not run | `check-slvt`, release run |
| Static IR drop | engine 1%, top 2%, sum 3% | engine 0.52% (VDD), 0.62% (VSS); top 4.21% (VDD), 4.24% (VSS), open; sum 4.86% (fails) | not run | release run, `check-ir-split` |
| DRC, LVS, routing, slew and capacitance | clean | engine clean on its release draw and on three draws of the first layout with the grid rule; top clean on 608 of 3,040 windows, LVS, routing, slew and capacitance clean | DRC not run | release run |
| Equivalence and RTL match | proved | proved at both levels | engine equivalence proved | release run; revision B engine run |
| Scan shift, 19 chains | every chain shifts | passes on both final layouts | not run | `check-scan-shift`, release run |
| Four-state reset, no control output unknown | none | passes on RTL, synthesized and final netlists | not run | `check-reset-x*`, release run |
| Fill beat written after the port (conflict-free beats) | at most 5 cycles | 3 cycles | 3 cycles (19 over all beats) | cluster bench, test=workload |
| Search rate on hits | 3.3 M/s (32 units) | 3.32 M/s | 3.32 M/s | cluster bench, test=workload |
| Array utilization, streaming | measured | 61.97% | 59.27% | revision B bench patch, test=workload |
| Fill-stall cycles, streaming | measured | 0 | 1,967 | revision B bench patch, test=workload |
| Deferrals | measured | 0 | 342 cycles over 91 of 392 beats | engine bench, test=workload |
| Engine size | plan 34,800, ceiling 52,000 cells | 34,623 synthesized, 46,027 routed | 46,046 routed | release run; ECO stage |
| ECO cells added plus moved | at most 300 | | 122 added, 0 moved (103 removed, 5 resized, 249 nets rerouted) | ECO stage |
| Top size | plan 14,000, ceiling 28,000 cells | 17,105 synthesized, 34,572 routed | unchanged | release run |
| Engine power | measured | 54.5 mW on the engine's workload | not run | release run |
| Coverage | 90% lines and branches | engine 99.9% and 99.7%; top passed | not run | release run |
| Mutants caught | 85% of 30, 70% of 20 in control | engine 26 of 30, 19 of 20; top 26 of 30, 14 of 20 | not run | release run |

The revision A utilization and stall figures in the table come from the
bench of the revision B patch, which waits for every engine to be idle
before clearing the counters; the frozen revision A bench gives 61.14% and 0
on the same design.

The thin margins of the first pass are no thinner. The engine's IR drop fell
from 0.91% to 0.62% of its 1% share on the larger core, and the top's hold at
FF is +9.3 ps against +9.9 ps before, 0.6 ps worse, in a layout rebuilt on
taller engines.

## Open items

- Top IR drop: 4.21% on VDD and 4.24% on VSS against the top's 2% share, at
  the centres of engines 1 and 4. The first pass's 0.53% counted no engine
  power, because the engine's run was not yet PASS; now each engine's 54.5 mW
  enters the top's grid at one node at its centre, through the engine's M6
  straps and the top's M7 straps every 20 um. M7 straps every 10 um gave
  3.19% in a trial, so the grid over the engines needs more than denser
  straps; this is the next class to close at the top.
- The top's whole run recorded its figures (`SIGNOFF_RECORD=--record`), so
  record was not compared in either run; the next whole runs must pass it.
- Engine port budgets: the top's layout is timed with the engine's timing
  models, not with its budgets, so its outside times drift by some 40 ps from
  build to build, and two groups end over their budgets in the release
  layouts. Six attempts are in [runs/port_budgets.rst](runs/port_budgets.rst);
  the fix is a top flow timed against the budgets.
- The engine's DRC windows: three draws held the pin edges of banks 0, 2, 3
  and 4 and of both buffers on the first layout with the grid rule, and the
  release run's draw held banks 0 and 7 and both buffers; the edges of banks
  1, 5 and 6 have been in no checked window, since the draw favours the
  placement area and further draws were stopped to leave the cores to the
  top's run.
- Revision B: `fill_ready` misses setup by 242.6 ps on the ECO of the
  release engine. Revision B's rule makes `fill_ready` a function of the
  array's reads in the same cycle, which takes about 490 ps inside the engine,
  while the top uses up to 800 ps of the cycle for that port. A `fill_ready`
  from a register needs the deferral to be decided a cycle ahead, which is an
  RTL change of revision B and a new review. The revision B top run, and the
  revision B scan and four-state checks, were not run. The top's revision B
  configuration has no frozen table, because the sign-off command refuses a
  start database that is the final layout itself.
- Findings W3 (the insert window is not work-conserving) and W4 (a row
  issued after an early finish is wasted) stay as listed weaknesses.

## Revision B

Revision B changes only `me_bank_arb`: a fill beat whose banks the array
reads is held for up to four cycles with `fill_ready` low, and then written.
It exists as `eco/rev_b_rtl.patch` and `eco/rev_b_bench.patch`, which
`make revb-sources` applies to a copy under `build/revb/`, and as the ECO
stage `make DESIGN=me_engine THREADS=6 revb-synth revb-eco revb-views revb-top-gds`
on revision A's final engine. The change was reviewed before the patch was
written, and its findings are B1 to B11 in the design review. In the
sustained workload revision B keeps the search rate, since the hit phase
fetches no tiles, and loses 2.7 points of array utilization in the
streaming phase (59.27% against 61.97%), while the fill channel stalls 1,967
cycles: most held beats meet a read again in every one of their four cycles,
so the read is still repeated and the fill waits as well.

## Using the repository

The test command is

    make ci

which CI runs through `.ci/run`. It runs the unit benches; the cluster testbench and the engine's own bench with coverage and mutants through the sign-off command; the engine's flow through placement with its floorplan and scan checks, their bad inputs, and an equivalence proof of the placed netlist; the top synthesized and placed on views written from the placed engine, with its floorplan check and its bad input; and the early constraint checks of both levels on their placed layouts. The jobs share twelve threads and took 22.5 minutes in the last trial. `make model` runs the protocol
models (outside CI; needs Debian's `rumur`).

`make signoff` rebuilds both levels from a clean checkout to GDS with the
layout stages at six threads, runs the sign-off command whole on each, and
runs the project's own checks (four-state reset on RTL, synthesized and final
netlists, utilization, SLVT share, IR-drop split, scan shift at both levels,
flat timing and the engine port budgets), then builds revision B by its ECO
and runs the sign-off command whole on both its levels. Steps that need
nothing of each other run side by side, a failing step does not stop the
others, and the last lines list every step that did not pass.
`SIGNOFF_RECORD=--record` writes the whole runs' figures to
`runs/signoff.csv`, after a change that moves them. The release run, which
predates revision B's steps, took 2 hours 19 minutes on this machine's 15
cores: 9 minutes of layouts, 36 minutes for the engine's whole run and 99 for
the top's, most of it in DRC.

Single stages: `make DESIGN=me_engine THREADS=6 synth floorplan place cts
route finish gds views`, `make DESIGN=seacliff_me THREADS=6 synth floorplan
place cts route finish gds`, `make final-image`, `make equiv`, `make
port-budgets`, `make handoff` (the views of both revisions under
`build/handoff`, described in the integration notes), the revision B targets
above, and each own check (`check-reset-x`, `check-scan-shift`,
`check-slvt`, `check-utilization`, `check-ir-split`, `check-flat-timing`,
`check-port-budgets`, with their bad inputs in `test-own-checks`). A layout
repeats exactly only at the thread count it was built with, so give
`THREADS=6` to reproduce the recorded layouts. Results go to `build/`, which
may be a link to a cache folder; every stage reruns when the content of its
inputs changes. `scripts/drc_windows.py` lists which DRC windows a sign-off
run checked and which macro pin edges they held.

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst); nothing outside `tools/` names them.
