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

Release 1.1 is declared on commit `cd76b34`
([runs/release_1_1.rst](runs/release_1_1.rst)). Release 1.2 adds
Seacliff-ME 64, the derivative with 64 array units per engine, in both
revisions, and is not declared yet. Its release run, `make signoff` and `make
signoff-64` with `SIGNOFF_RELEASE=--release` side by side on a clean checkout
of commit `831bb63` with an empty build folder
([runs/release_1_2.rst](runs/release_1_2.rst)), has given:

| Run | 32 units | 64 units |
|---|---|---|
| engine, revision A | `SIGNOFF PASS`, 29 checks, at the release bars | `SIGNOFF PASS`, 29 checks, at the release bars |
| engine, revision B (ECO) | `SIGNOFF PASS`, 30 checks, at the release bars | `SIGNOFF PASS`, 30 checks, at the release bars |
| top, revision A | `SIGNOFF PASS`, 30 checks, at the release bars (run again on the same build) | stopped in DRC at 287 of 665 windows, after the 26 checks before it passed |
| top, revision B | not run to the end (see below) | not run to the end (see below) |
| own checks | all pass, the IR split at 1.84% of 3% among them | all pass but the IR split, which needs the top's report |
| hand-off, four folders | all pass their check | |

Four top runs at once need more memory than the machine's 47 GB, since a
top's sign-off process grows to 11 to 15 GB. The kernel stopped two of them
and one was stopped by hand. The 32-unit revision A top was run again on the
same build, beside the 64-unit one, whose DRC would not have ended in the
time left (each window took 1.4 minutes of a job on the loaded machine), so
it was stopped too. The 64-unit revision A top and both revision B tops still
need their whole runs on a build of the same commit, two at a time, after
which release 1.2 can be declared. The 64-unit revision A top's last whole
run, on commit `04e47a3`, was `SIGNOFF PASS`. Their latest whole runs, on the same
layouts, were `SIGNOFF OPEN` at 32 units in release 1.1 and FAIL at 64 units
on commit `613006a`, where every failure was mutants (25 of 30 against 26)
and the pending row was added during the run. Both rows are in
[signoff/pending](signoff/pending), with the cause of each survivor and the
attempts in [runs/revb_mutants.rst](runs/revb_mutants.rst), so those
configurations run without `--release`.

Since that run, the cluster bench's `reset_core` run ends with 21 short core
resets raced against ring reads ([tb/README.rst](tb/README.rst), Runs). It
passes on both revisions at both widths, and it fails when the ring node
never withdraws a request that the core did not answer.
The release run above used the bench without that phase, so release 1.2
needs the four tops' function checks (bench, coverage, mutants and
gate-level simulation) on a commit that holds it; the gate-level runs of the
longer `reset_core` have not been run yet.

Revision A is signed off at both levels and both widths, and so are
revision B's engines. Revision B's tops are not signed off: their mutation
check catches 25 of the 30 mutants drawn from the patched RTL, where 26 are
needed, although the control draw catches all 20. Four of the five survivors
are reached by no input or only after millions of searches. The fifth lets a
parked row issue up to four cycles early, but the row's first read still
comes two cycles after the tile's last beat is written, so no input can turn
it into a wrong result.

Timing at SS and FF rests on the SRAM macros' single typical-corner view,
whose delay arcs are derated by 10% and whose setup and hold checks keep
their typical values, so every SS and FF slack below that includes an SRAM
arc is an estimate (marked "est."; specification, Clocks and resets).

## Targets and results

Revision A's figures and revision B's engine figures are from the release 1.2
run of commit `831bb63`, whose layouts are release 1.1's. Revision B's top
figures are from the release 1.1 run of commit `cd76b34`, on the same
layouts. [runs/signoff.csv](runs/signoff.csv) holds the recorded figures
that the whole runs compared with. SS is 0.63 V and 100 C with 5% OCV, and
uncertainty is 35 ps for setup and 8 ps for hold. "est." marks a slack that
rests on the typical-only SRAM views.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sign-off verdict, engine | `SIGNOFF PASS` | PASS, 29 checks | PASS, 30 checks | release 1.2 |
| Sign-off verdict, top | `SIGNOFF PASS` | PASS, 30 checks | OPEN, 30 checks pass, mutants open | A: release 1.2; B: release 1.1 |
| Core clock, setup at SS (engine) | 1.176 ns, slack >= 0 | +41.5 ps est., extracted | +23.5 ps est. | release 1.2 |
| Hold at FF (engine) | slack >= 0 | +13.5 ps est. | +13.5 ps est. | release 1.2 |
| Core clock, setup at SS (top, engine views) | 1.176 ns, slack >= 0 | +28.1 ps est. | +28.1 ps est. | A: release 1.2; B: release 1.1 |
| Hold at FF (top, engine views) | slack >= 0 | +12.6 ps est. | +12.6 ps est. | A: release 1.2; B: release 1.1 |
| Flat timing, eight routed engines | slack >= 0, both modes | setup +33.3 ps est. at SS, hold +14.3 ps est. at FF | setup +10.3 ps est., hold +14.3 ps est. | `check-flat-timing`, release 1.2 (B by hand on its build) |
| Engine port budgets on the routed cluster | within budget | every group, 73.4 ps at the tightest | not run | `check-port-budgets`, release 1.2 |
| Clock skew at engine port registers | 58.8 ps | 12.3 ps | 12.4 ps | release 1.2 |
| Engine outline | die at most 29,100 um2 | 175.932 x 164.160 um, 28,881 um2 | frozen | release 1.2 |
| Top outline | die at most 302,700 um2 | 753.84 x 399.06 um, 300,827 um2 | frozen | release 1.2 |
| Engine utilization, routed | 55% (band 52 to 58%) | 55.8% | 55.9% | `check-utilization`, release 1.2 |
| SLVT share | at most 35% | engine 2.5%, top 12.6% | engine 2.5% | `check-slvt`, release 1.2 |
| Static IR drop | engine 1%, top 2%, sum 3% | engine 0.52% (VDD), 0.62% (VSS); top 1.16% (VDD), 1.23% (VSS) | engine 0.52%, 0.62%; top 1.16%, 1.23% | A: release 1.2, `check-ir-split` (sum 1.85%); B: engine release 1.2, top release 1.1 |
| DRC, LVS, routing, slew and capacitance | clean | engine clean on its draw, and with seeds 7 and 4 every bank and buffer pin edge; top clean on 608 of 3,040 windows, and on 965 with the draw of seed 2, which hold every engine's spine edge, every channel, the fabric port region and the die's pin edges; LVS, routing, slew and capacitance clean | engine clean on its draw; top clean on 608 of 3,040 windows, LVS and routing clean | release 1.2; seed 2 of the top; `runs/closure.rst` |
| Equivalence and RTL match | proved | proved at both levels | proved at both levels | release 1.2; B's top release 1.1 |
| Scan shift, 19 chains | every chain shifts | passes on both final layouts | passes (chains of up to 5,484) | `check-scan-shift` and `make revb-checks`, release 1.2 |
| Four-state reset, no control output unknown | none | passes on RTL, synthesized and final netlists | passes on the final netlists | `check-reset-x*` and `make revb-checks`, release 1.2 |
| Fill beat written after the port (conflict-free beats) | at most 5 cycles | 3 cycles | 3 cycles (19 over all beats) | cluster bench, test=workload |
| Search rate on hits, sustained | 3.3 M/s (32 units) | 3.314 M/s (2,051.7 cycles per search) | 3.314 M/s | cluster bench, test=workload |
| Search rate, streaming | measured | 6.323 M/s | 5.271 M/s (83% of A) | cluster bench, test=workload |
| Array utilization, streaming | measured | 61.09% | 51.69% | cluster bench, test=workload |
| Fill-stall cycles, streaming | measured | 0 | 2,244 | cluster bench, test=workload |
| Deferrals | measured | 0 | 342 cycles over 91 of 392 beats | engine bench, test=workload |
| Engine size | plan 34,800, ceiling 52,000 cells | 34,623 synthesized, 46,027 routed | 34,657 synthesized, 46,045 routed | release 1.2 |
| ECO cells added plus moved | at most 300 | | 268 (258 added, 10 moved; 240 removed, 22 resized, 482 nets rerouted) | release 1.2 |
| Top size | plan 14,000, ceiling 28,000 cells | 17,297 synthesized, 32,645 routed | unchanged | release 1.2 |
| Power | measured | engine 54.5 mW, top 443.5 mW | engine 54.5 mW, top 443.9 mW | A: release 1.2; B's top release 1.1 |
| Coverage | 90% lines and branches | engine 99.9% and 99.7%; top passed | engine 99.9% and 99.7%; top passed | A: release 1.2; B's top release 1.1 |
| Mutants caught | 85% of 30, 70% of 20 in control | engine 26 of 30, 19 of 20; top 27 of 30, 19 of 20 | engine 26 of 30, 19 of 20; top 25 of 30 (fails), 20 of 20 | A: release 1.2; B's top release 1.1 |

The bench figures are the sustained workload's, whose hit phase fills all
128 block slots before it takes the rate, recorded on commit `ba21fdc`; the
release 1.2 run's benches compared equal with them. Revision B's top bench
on the revision B patch gives the revision B column.

The thinnest figures at 32 units are revision B's flat setup slack of
+10.3 ps, on a path inside each engine that the engine's own run reads at
+33.0 ps, the engine's IR drop at 0.62% of its 1% share, and the top's hold
at FF of +12.6 ps.

## Open items

- Release 1.2: the whole runs of the 64-unit revision A top and both
  revision B tops on the release commit, two tops at a time at most
  (memory), and the 64-unit IR split; then the release can be declared.
  The release commit must now hold the short-reset phase of `reset_core`,
  so the 32-unit revision A top's function checks (bench, coverage,
  mutants, gate-level simulation) need running again on it too.
- DRC draws beyond the default on revision B's layouts: at 64 units seeds 26
  and 8 with the default draw hold 9 of the engine's 10 bank and buffer pin
  edges (bank 2's is in none); seed 3 there, seeds 7 and 4 on the 32-unit
  revision B engine and seed 2 on either revision B top have not been run.
- SS and FF slacks rest on typical-only SRAM views (see Status).
- Revision B's top: mutants 25 of 30 (83% against 85%), listed in
  [signoff/pending](signoff/pending) with the cause of each survivor and six
  attempts ([runs/revb_mutants.rst](runs/revb_mutants.rst)). Survivors 6, 17
  and 26 are reached by no input, 16 only after 2 million searches, and 3
  lets a parked row issue up to four cycles early, while the row's first
  read still comes two cycles after beat 7's latest write. Mutant 26's proof
  ends at the check's fixed 20 s CPU limit, which no setting of patience
  changes.
- Weakness W6: the search window lets at most eight searches into the
  16-entry search queue, so entries 8 to 15 never hold a search in either
  revision, and a fault there (survivor 6) cannot be seen at the ports
  (specification, Search window; design review, W6).
- The top's drop check feeds an engine's power at the middle of each supply
  pin shape. With the straps in 10 um pieces this spreads it along the
  straps evenly, which is how the engine's cells draw it on average; neither
  level's analysis sees the current under the banks as it is distributed.
- The sign-off command refuses a frozen start that is the final layout itself,
  so revision B's top is held to revision A's routed top, which its final
  layout is filled from.
- Findings W3 (the insert window is not work-conserving), W4 (a row
  issued after an early finish is wasted) and W6 stay as listed weaknesses.

## Revision B

In revision B a fill beat whose banks the array reads is held for up to four
cycles with `fill_ready` low, and then written. `me_bank_arb` decides each
deferral a cycle ahead, from the next values of the held beat, the flag and
the array's next read requests, so `fill_ready` comes from a flip-flop and
still follows the rule in every cycle. Revision B exists as
`eco/rev_b_rtl.patch` and `eco/rev_b_bench.patch`, which `make revb-sources`
applies to a copy under `build/revb/`, and as the ECO stage
`make DESIGN=me_engine THREADS=6 revb-synth revb-eco revb-views revb-top-gds`
on revision A's final engine, which added 258 cells, removed 240, resized 22
and moved 10 (268 added or moved, against 300), and routed 482 nets again.
The change was reviewed before each patch was written (findings B1 to B11 and
B12.1 to B12.11 in the design review). In the sustained workload revision B
keeps the search rate on hits, since the hit phase fetches no tiles. In the
streaming phase it keeps 83% of revision A's search rate (5.271 against 6.323
M/s) and loses 9.4 points of array utilization (51.69% against 61.09%), while
the fill channel stalls 2,244 cycles: most held beats meet a read again in
every one of their four cycles, so the read is still repeated and the fill
waits as well. These figures are from the bench of commit `b392313` (seed 1);
release 1.1's bench, whose hit phase was shorter, gave 59.27% against 61.97%
and 1,967 stall cycles.

## Seacliff-ME 64

Seacliff-ME 64 is the derivative for the SoC's larger configuration: the same
cluster with 64 array units in each engine, which the specification's 6.6
million searches per second needs. It is built from revision A's RTL with
`SEACLIFF_ME_64` defined, which sets `ARRAY_UNITS` to 64 in `me_pkg` and names
the levels `me_engine_64` and `seacliff_me_64`, so that their netlist, LEF
and Liberty views cannot be mixed up with the 32-unit engine's. Clocks, modes,
ports and port budgets are those of the 32-unit design, and the engine's pin
channels are 13 um wide, which keeps the top at 2:1 around the taller array
(specification, Seacliff-ME 64). The derivative's RTL is frozen after its
first full pass, with the RTL files as they stand since commit `04c17b1`.

Revision B of the derivative is the same ECO on the derivative's final
engine: `make DESIGN=me_engine_64 THREADS=6 revb-sources revb-synth revb-eco
revb-views revb-top-gds` added 141 cells, removed 118, resized 2 and moved 1
(142 added or moved, against 300), with the four new flip-flops on existing
clock leaves and in scan chain 0, and floorplan, macros, clock tree and power
grid frozen ([runs/seacliff_me_64_revb.rst](runs/seacliff_me_64_revb.rst)).
Its configurations are `signoff/me_engine_64_revb.toml` and
`signoff/seacliff_me_64_revb.toml`.

`make signoff-64` builds both derivative levels from a clean checkout, runs
the sign-off command whole on each and the own checks on the derivative
(`make own-checks-64`), then builds revision B by its ECO, runs its checks
and the sign-off command whole on both its levels. It is a target of its own
because, with `make signoff`, the whole would not end within about four
hours on 15 cores. A release runs both, but their tops' runs no more than two
at a time (see Using the repository). Single stages
take `DESIGN=me_engine_64` or `DESIGN=seacliff_me_64`.

The engines' figures and the own checks' are from the release 1.2 run of
commit `831bb63` ([runs/release_1_2.rst](runs/release_1_2.rst)), whose
engine runs compared equal with the recorded figures, the derivative's rows
of [runs/signoff.csv](runs/signoff.csv). The tops' figures ("whole runs")
are those recorded figures, since the tops' runs in the release run were
stopped: revision A's from `make signoff-64 SIGNOFF_RECORD=--record` on
commit `04e47a3`
([runs/seacliff_me_64_first_pass.rst](runs/seacliff_me_64_first_pass.rst)),
with the bench figures from the sustained workload on `ba21fdc`, and revision
B's from its whole run on `613006a`. In the release run revision A's top
passed the 26 checks before DRC, mutants (27 of 30, 19 of 20) among them,
before it was stopped. "est." marks a slack that rests on the typical-only
SRAM views.

![Finished Seacliff-ME 64 cluster, 802.224 x 401.760 um](runs/seacliff_me_64_final.png)

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Sign-off verdict, engine | `SIGNOFF PASS` | PASS, 29 checks | PASS, 30 checks | release 1.2 |
| Sign-off verdict, top | `SIGNOFF PASS` | PASS, 29 checks (levels and goals among them) | 29 checks pass; mutants fail (25 of 30), listed in `signoff/pending` | whole runs |
| Core clock, setup at SS (engine) | 1.176 ns, slack >= 0 | +46.0 ps est., extracted | +16.0 ps (`fill_valid` to `fill_ready_q`) | release 1.2 |
| Hold at FF (engine) | slack >= 0 | +12.3 ps est. | +12.9 ps est. | release 1.2 |
| Core clock, setup at SS (top, engine views) | 1.176 ns, slack >= 0 | +56.3 ps est. | +56.3 ps est. | whole runs |
| Hold at FF (top, engine views) | slack >= 0 | +11.1 ps est. | +11.1 ps est. | whole runs |
| Flat timing, eight routed engines | slack >= 0, both modes, no loaded net on wire load | setup +30.5 ps est. at SS, hold +13.6 ps est. at FF; all 4,354 nets across the engines' edges joined from both levels' parasitics, and the 660 drivers without parasitics are unloaded outputs | setup +28.7 ps est., hold +13.6 ps est. | `check-flat-timing`, release 1.2 (B by hand on its build; [runs/flat_timing.rst](runs/flat_timing.rst)) |
| Engine port budgets on the routed cluster | within budget | every group, 140.9 ps at the tightest ([doc/port_budgets_64.rst](doc/port_budgets_64.rst)) | not run | `check-port-budgets`, release 1.2 |
| Clock skew at port registers | 58.8 ps | engine 15.6 ps, top 19.5 ps; top tree latency 459 ps at SS | the same | engine release 1.2, top whole runs |
| Engine outline | die at most 31,350 um2 | 187.92 x 165.51 um, 31,102.6 um2 (core 185.760 x 163.350 um) | frozen | whole runs |
| Top outline | die at most 324,300 um2; its own die within 0.5% (`check-top-floorplan`) | 802.224 x 401.760 um, 322,301.5 um2, 2.00:1, 13 um engine pin channels | frozen | whole runs |
| Engine utilization, routed | 55% (band 52 to 58%) | 54.8% | 54.9% | `check-utilization`, release 1.2 (B by hand) |
| SLVT share | at most 35% | engine 1.7%, top 17.3% | engine 1.7% | `check-slvt`, release 1.2 (B by hand) |
| Static IR drop | engine 1%, top 2%, sum 3% | engine 0.47% (VDD), 0.77% (VSS); top 1.52% (VDD), 1.44% (VSS); sum 2.29% | engine 0.47%, 0.78%; top 1.50%, 1.41% | whole runs, `check-ir-split` |
| DRC, LVS, routing, slew and capacitance | clean | engine and top clean on the default draws (65 of 323 and 665 of 3,321 windows), and with engine seeds 26, 8 and 3 every bank and buffer pin edge, and with top seed 2 every engine edge, channel, the fabric port region and the die's pin edges; LVS, routing, slew and capacitance clean | clean on the default draws, and the engine with seeds 26 and 8, which hold 9 of its 10 pin edges; LVS, routing, slew and capacitance clean | release 1.2, [runs/seacliff_me_64_drc_draws.rst](runs/seacliff_me_64_drc_draws.rst) |
| Equivalence and RTL match | proved | proved at both levels | proved at both levels | whole runs |
| Scan shift, 19 chains | every chain shifts | passes on both final layouts (chains of up to 5,985) | passes (chains of up to 5,989) | `check-scan-shift`, `revb-checks` |
| Four-state reset, no control output unknown | none | passes on RTL, synthesized and final netlists | passes on the final netlists | `check-reset-x*`, `revb-checks` |
| Search rate on hits, sustained | 6.6 M/s | 6.616 M/s (1,027.8 cycles per search) | 6.614 M/s | cluster bench, test=workload |
| Search rate, streaming | measured | 7.848 M/s | 5.522 M/s (70% of A) | cluster bench, test=workload |
| Array utilization, streaming | measured | 42.44% | 30.23% | cluster bench, test=workload |
| Fill-stall cycles, streaming | measured | 0 | 3,443 | cluster bench, test=workload |
| Fill beats per 1,024 cycles, streaming (with a beat offered) | measured | 421.4 (1,024) | 296.5 (400.7) | cluster bench, test=workload |
| Fill beat written after the port (conflict-free beats) | at most 5 cycles | 3 cycles | 3 cycles (19 over all beats) | cluster bench, test=workload |
| Engine size | ceiling 52,000 cells | 41,136 synthesized, 52,880 routed | 41,196 synthesized, 52,903 routed | whole runs |
| ECO cells added plus moved | at most 300 | | 142 (141 added, 1 moved; 118 removed, 2 resized) | whole runs |
| Top size | ceiling 28,000 cells | 17,086 synthesized, 35,087 routed | unchanged | whole runs |
| Power | measured | engine 56.04 mW, top 457.0 mW | engine 56.28 mW, top 458.3 mW | whole runs |
| Coverage | 90% lines and branches | engine 99.9% and 99.7%; top 99.0% and 98.5% | engine 99.9% and 99.7%; top 99.9% and 99.5% | whole runs |
| Mutants caught | 85% of 30, 70% of 20 in control | engine 27 of 30, 19 of 20; top 27 of 30, 19 of 20 | engine 28 of 30, 19 of 20; top 25 of 30 (fails), 20 of 20 | whole runs |

The search rate on hits is sustained: the workload's hit phase now fills
all 128 block slots before it takes the rate, so each block's four pixel
writes wait for cycles without a buffer read, as design review finding G4
predicted. The goal is met with 0.24% to spare (0.42% at 32 units, 3.314
M/s). Revision B costs the streaming phase 30% of its search rate at 64
units, against 17% at 32 units: every array step reads all eight banks, so a
fill beat for a working engine is held for the whole four cycles, and the
cluster then takes 400.7 of every 1,024 beats the fabric offers
(specification, Revision B at 64 units; finding G6). The hit phase fetches
no tiles, so its rate is the same in both revisions.

Revision B's top is not signed off. Its mutation check catches 25 of 30,
where 26 are needed, and the five survivors are the mutation points that
survive in the 32-unit revision B top, with no new one. The row in
[signoff/pending](signoff/pending) gives each cause. The row was added
while the run was in DRC, so that run's verdict reads FAIL. With the row in
place every failure of such a run is pending, which the sign-off command
reports as OPEN; that has not been run yet.

The testbench runs at both widths from one source ([tb/README.rst](tb/README.rst)),
and the design review holds the derivative's findings G1 to G10
([doc/design_review.rst](doc/design_review.rst)). The 32-unit levels
synthesize to the same netlists and build the same DEF files, views and GDS
as before.

What is open for release 1.2: the whole runs of both tops on the release
commit (and with them the IR split at 64 units), revision B's top mutants
(pending), and DRC draws on revision B's layouts beyond seeds 26 and 8 of the
engine. The own checks ran on revision B's layouts too, by hand. The thin
figures are the throughput margin of 0.24%, the engine's VSS drop at
0.78% of 1%, revision B's engine setup of +16.0 ps and the top's hold of
+11.1 ps.

## Using the repository

The test command is

    make ci

which CI runs through `.ci/run`. It runs the unit benches; the cluster testbench and the engine's own bench with coverage and mutants through the sign-off command; the engine's flow through placement with its floorplan and scan checks, their bad inputs, and an equivalence proof of the placed netlist; the top synthesized and placed on views written from the placed engine, with its floorplan check and its bad input; and the early constraint checks of both levels on their placed layouts. For Seacliff-ME 64 it runs the lock, design and bench checks of both levels, places the engine on its flow, and runs the early checks of both levels, the top placed on views of the placed engine. For revision B it applies the patches to a copy of the sources, runs the unit benches in that copy (the bank arbitration of both revisions among them), and runs the lock, design and bench checks of revision B's four configurations at both widths; it builds no revision B layout, so revision B's layout, its coverage and its mutants are checked only by `make signoff` and `make signoff-64`. The jobs share fifteen threads. A clean-clone trial with an empty HOME printed 14 passed, 0 failed for commit `7ed48c5` in 19 minutes on a quiet machine; the trial of commit `f517dd2` took 33 minutes beside two tops' whole sign-off runs. `make model` runs the protocol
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
`runs/signoff.csv`, after a change that moves them, and
`SIGNOFF_RELEASE=--release` holds the whole runs to the release bars, which
compare every figure with that file and allow nothing pending. A
configuration with a row in `signoff/pending` then runs without the flag, and
its step is listed as open when every failure it has is pending. The two
flags can't be given together. On this machine's 15 cores the release 1.1 run
took 2 hours 58 minutes: 7 minutes of layouts, 39 for each engine's whole run and
128 to 132 for each top, most of it in DRC, with both tops side by side. A
top's run takes 11 to 15 GB of memory, so on this machine's 47 GB no more
than two tops may run at once: `make signoff` and `make signoff-64` side by
side would start four, so run them one after the other, or run the tops'
steps two at a time (`make signoff-step STEP=...`).

Single stages: `make DESIGN=me_engine THREADS=6 synth floorplan place cts
route finish gds views`, `make DESIGN=seacliff_me THREADS=6 synth floorplan
place cts route finish gds`, `make final-image`, `make equiv`, `make
port-budgets`, `make handoff` (the views of both designs and both revisions under
`build/handoff`, each folder checked, described in the integration notes), `make view-arcs`
(the integration notes' table of the cluster models' worst arcs against the
port budgets, from revision A's hand-off and final tops in `build/` or in
`BUILD_ROOT`, into `build/view_arcs`, with its bad input in `test-view-arcs`), the revision B targets
above, and each own check (`check-reset-x`, `check-scan-shift`,
`check-slvt`, `check-utilization`, `check-ir-split`, `check-flat-timing`,
`check-port-budgets`, with their bad inputs in `test-own-checks`). A layout
repeats exactly only at the thread count it was built with, so give
`THREADS=6` to reproduce the recorded layouts. Results go to `build/`, which
may be a link to a cache folder; every stage reruns when the content of its
inputs changes. `scripts/drc_windows.py` lists which DRC windows a sign-off
run checked and which macro pin edges they held, or at the top which engine
edges, channels, regions and die pin edges, and `scripts/worst_paths.py` gives
a run's five worst setup and hold paths with their places.

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst); nothing outside `tools/` names them.
