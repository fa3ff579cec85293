# Stallion-DMMU

Stallion-DMMU is the capability-checked data translation unit of one core of
a 64-core memory-safe server processor. Two AGU pipes each send one operation
per cycle with a 129-bit capability and a 64-bit address. The block checks the
access against the capability, translates the address through a per-pipe DTLB
and a shared L2 TLB, and gives the L1 data cache a 48-bit physical address and
a fault code. Capability loads return through a revocation check against a
cached bitmap. A tag cache holds the hidden capability tags and gives the L1
four tags with each line fill. A sweep engine clears revoked tags. The L2's
576-bit fill bus crosses the block through two register stages. Every SRAM
macro has a BIST collar, and the flops are scanned. The block is flat in ASAP7
at 800 MHz.

![Routed layout, run S14](runs/layout_s14.png)

The picture shows the GDS of run S14, M4 to M7 only: M4 blue, M5 red, M6
green, M7 orange. The fill bus runs north-south through the corridor at 58%
of the width.

Run S14 is the present RTL (commit 77464ce) from a clean clone through
sign-off. It carries the mends of run T6: a stale L2 fill taken after a
reset of the block alone, probes never acknowledged around a BIST run's
March phase or a block reset, fill-bus lines and tag messages lost at a
block reset, and a sweep that reported completion early. TAG_BASE keeps
its value through a reset of the block alone. S14's sign-off command gave
a pass to every check that had finished when this text was written
(setup and hold in every mode and corner, LVS, IR drop, power,
equivalence, gate-level simulation, coverage and mutants among them),
apart from two left open under signoff/pending with the kind of marker
that S13 had: routing (223 corner-spacing markers, 107 on M2 and 116 on
M3) and drc (40 M2.S.6 and 43 M3.S.6 in the sampled windows). Its last
checks (exceptions, constrained, clocks, sdc) and the project's checks
had not finished, so the table below still gives S13's figures (RTL of commit
c0d9863) except where a row names S14, T8 or P28. runs/runs.rst holds the
S14 record.

The latest whole run is S13, ``make signoff RECORD=--record JOBS=14`` in a
clean clone of commit 8bfc1f5 with an empty build folder (3 h 28 min).
The design is not signed off. S13's verdict is SIGNOFF OPEN with 26 checks
passed and two open under signoff/pending: routing (197 corner-spacing
markers) and drc (21 M2.S.6 and 53 M3.S.6 in the sampled windows). Every
marker lies between a wire that the ECO routed and a wire that its scratch
route held as fixed metal (run D1). Slack passes in every mode and corner
(setup +14.8 ps at SS, hold +3.3 ps at SS and +2.2 ps at FF), and so do
electrical, clocks, LVS, IR drop (1.51%), power, equivalence and
gate-level simulation. Of the project's checks only the register skew
misses: 60.6 ps at SS and 60.1 ps at FF against 60 ps, listed in
signoff/pending. Every macro lies in its clock window. Each of the two
open items has missed three or more changes made at its traced cause
(runs D1, E14 and E15 for the corner spacing; K1, K5 and K7 to K10 for the
skew). The commits from 8bfc1f5 to 2d05560 change only runs/, the README
and the text of signoff/pending. Later commits mend the RTL (T6). Release 1.0 (commit e6f6860) was built by the
earlier run S12, described below.

## Targets and results

The table gives each target of the requirements with the figure measured
and the run that produced it (runs/runs.rst). S13 is the flow of commit
8bfc1f5 from a clean clone through sign-off and the project's checks
(runs/s13_signoff.txt, runs/s13_figures.txt, runs/signoff.csv). Its
synthesis gave S10's netlist, and every sign-off figure equals S11's, the
ECO of that route, apart from run times. Rows that name another run give
a figure that S13 did not measure again: P9 is a placement run, BF2 the
bench with a stuck bit in each macro, T5 the mutant proofs, D1 the
diagnosis of the corner spacing, and P20 and P22 CI runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | met: +14.8 ps (func and bist); shift met | S13 |
| Hold, 10 ps uncertainty | met at every corner | met: +3.3 ps SS, +6.9 ps TT, +2.2 ps FF | S13 |
| Registers at ports near the mean clock | 62.5 ps | 34.9 ps at worst | S13 |
| Register clock skew (project check) | 60 ps | 60.6 ps SS, 60.1 ps FF, pending (S12: 62.0 and 51.6 ps) | S13, `make clock-check` |
| Macro clock windows (DR-12, project check) | early macros 10 to 80 ps before the mean, bitmaps within 40 ps | met at SS and FF (S12 missed on two L2 TLB ways, W7) | S13, `make clock-check` |
| Clock-pin slew | 60 ps | 33.1 ps at worst (clocks passes) | S13 |
| Data slew | 0.32 ns | met at SS, TT and FF (electrical passes) | S13 |
| Operations on TLB hits | 2 per cycle | 2.000 | S13, bench `test=workload` |
| Operation to address and fault | at most 5 cycles | 4 | S13 |
| Capability-load data to result | at most 5 cycles | 4 | S13 |
| BIST, start to done | at most 50,000 cycles | 7,559 | S13, bench `test=bist_reg` |
| BIST reaches every macro | 14 macros (TC_WAYS 2) | a stuck bit in each macro sets only its fail bit; both starts pass on the netlist of S13 (7,469 cycles) | BF2, BG6 |
| Starting utilization | 53% | 52.1% at the start of placement by the floorplan check (passes); 53.5% with buffers out, as the plan counts (P9) | S13, P9 |
| Outline | 3:2, east-west | core 273.35 x 181.98 um (1.502:1), die 277.43 x 186.28 um (51,680 um2, goal at most 52,200) | S13 |
| Scan | at most 16 chains of 800 flops | 16 chains, longest 681; all 16 flush through S13's netlist | S13, `make scan-flush-final` |
| Cells | about 50,000 | 73,530 placed in the final database | S13 |
| SLVT share | at most 35% of cells | 8.5% | S13, `make vt-mix` |
| Hold cells | counted | 2,960 after the tree and 817 after global route (S12: 883 and 373) | S13 |
| Signal layers | M1 to M7 | M1 to M7; M8 and M9 carry only power | S13 |
| Static IR drop | 2% per rail | 1.51% at worst | S13 |
| Power, workload at TT | none | 73.2 mW, 59.1 mW of it the macros' assumed power | S13 |
| Coverage | 90% of lines and branches | 99.10% and 98.23% on the mended RTL (S13: 99.25% and 98.34%) | P28 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 on the mended RTL; survivors 18 and 100 proved equivalent to it by `make mutant-proofs` | T8 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the final netlist | S13 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass (S13); 12 of 12 on the synthesized netlist of the mended RTL, no final netlist yet (T7) | S13, T7 |
| Structure and crossings | clean | pass | S13 |
| Routing | clean | 223 corner-spacing markers (107 M2, 116 M3) between ECO-routed and held wires, pending (S13: 197); R8 without the ECO passes | S14, D1 |
| DRC, LVS | clean | LVS passes; DRC: 40 M2.S.6 and 43 M3.S.6 in the sampled windows, pending (S13: 21 and 53) | S14 |
| Antennas | clean | the kit has no antenna rules | S13 |
| Detailed route, time and memory | within one session | 1 h 11 min 21 s, 35.5 GB on 11 threads, no marker left (R12) | S13 |
| ECO route of the touched nets | within one session | three rounds in 45 min 29 s, no router marker left after the last attempt of each round (E24) | S13 |
| Whole run from a clean checkout | outside CI | 3 h 28 min | S13 |
| CI | about 20 minutes | 12 min 5 s alone (P20); 14 min 30 s on four cores beside an ECO stage (P22, commit cd12b4f); 19 min 0 s on four cores beside a detailed route (P25); 15 min 15 s alone (P26, commit bda7f35); 23 min 23 s beside a global route and a gate-level simulation (P28, commit 3e5c22a) | P20, P22, P25, P26, P28 |

## Release 1.0

Release 1.0 is commit e6f6860, tagged v1.0, which added these notes. Its RTL,
tests, constraints, flow, scripts, Makefile and locked limits are those
of commit cd12b4f, on which run S12 ran `make signoff RECORD=--record
JOBS=14` in a clean clone with an empty build folder. The commits from
cd12b4f to e6f6860 change only runs/, doc/, the README and the text of
signoff/pending (`git diff --stat cd12b4f e6f6860`).

The block is not signed off. S12's verdict is SIGNOFF OPEN, open only on
the corner spacing of signoff/pending. Of the project's checks the clock
check misses, on the register skew and on two macro clock windows, both
in signoff/pending. `signoff run --release` was not run, since not every
check passes. The table above gives each figure.

### Hand-off views

`make handoff` writes the views into build/handoff from the final
database: the GDS with each SRAM referenced by name, the LEF abstract, the
Verilog netlist with and without supply pins, Liberty for SS, TT and FF
(each corner in a session of its own), the SPEF, the SDC of the func, bist
and shift modes, and the pin table. It stops when a view is missing or
empty, when the abstract leaves out a pin, a supply pin or a routing
layer's obstruction, when the GDS does not reference every macro, and when
doc/pin_order.csv is not the database's pin table. `make signoff` builds
them, and in S12 every view was written and every check passed. The views
are not committed. doc/integration.rst is the datasheet for the chip team,
doc/bist_scan_plan.rst the BIST and scan plan, doc/interface.rst the port
specification and doc/pin_order.csv the pin order.

### Known limitations

- The corner spacing of the ECO's routes, the register skew at SS and
  the clock windows of two L2 TLB macros miss on S12. The Status section
  gives the later run S13, in which the macro windows are met.
- The SRAM macros have a typical-only timing view, which serves every
  corner, so every slack of a path through a macro, the timing models'
  clock arrivals at the macros, the power and the IR drop are estimates.
- No chip-level timing run or route has read the views.
- The flow does not repeat exactly: synthesis writes the assignment
  buffers of the span decoders in an order that changes from run to run
  (W4), so a rebuild gives a placement and route close to S12's, not
  equal to it.
- The ECO session loses the wires of a few untouched nets in a round,
  which the stage routes again with the touched nets (W3; its cause is
  not traced).
- Mutants 18 and 100 survive in sign-off's mutants check, which does not
  read proofs; `make mutant-proofs` proves both equivalent to the RTL.

### Build time

S12 took 3 h 28 min on this machine (15 cores, 47 GB) from an empty build
folder: synthesis to global route 33 min, the detailed route 1 h 19 min at
34.9 GB on 11 threads, the ECO stage 37 min, the final stage and the
hand-off views 8 min, the sign-off command 30 min at `-j 14`, and the
project's checks 21 min. Nothing else heavy may run beside the detailed
route, which needs 35 of the 47 GB.

## Use

The tools come with the machine: the `signoff` command (the project's
sign-off, which this project needs), Verilator, Icarus Verilog, Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3.
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, the twelve bench runs, mutants and coverage through `signoff`. |
| `make cases` | Regenerates tests/cases from the reference model. |
| `make model` | Runs the Murphi protocol models (outside CI). |
| `make place` | Synthesis, scan swap, floorplan, power grid and placement. |
| `make cts`, `grt`, `route`, `eco`, `final` | Clock tree, global route, detailed route, the ECO stage on the routed database, and the final database with its GDS. The ECO stage repairs what misses on the extracted route, in up to three rounds, and routes only the touched nets, on a scratch copy that holds every other net as fixed metal; their wires are then copied into the repaired database, so no other net leaves it. The router's check of the merged design then counts the corner-spacing markers that name a routed net, in the stage's report. |
| `make ci-flow`, `early`, `floorcheck` | What CI runs beside the test: the flow through global placement, `signoff run --early` and the floorplan check on that database. |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF, SDC and pin order in build/handoff. |
| `make pin-table`, `clock-insertion` | The committed pin table (doc/pin_order.csv) and the clock insertion delay at each corner, from the final database. |
| `make signoff` | The whole sign-off run, then the project's checks (`make project-checks`), which run after a failed verdict too. The target fails when either fails. |
| `make check-floorplan`, `vt-mix`, `clock-check` | The project's checks of the floorplan and scan targets, the Vt mix, and clock skew and macro clock offsets per corner. |
| `make scan-flush`, `scan-flush-final`, `reset-x` | Scan shift through every chain of a gate-level netlist, and the four-state run in which no control output is unknown after reset. |
| `make mutant-proofs` | Unbounded equivalence proofs of the surviving mutants against the RTL, each with a control mutant that must fail. |
| `make bist-faults`, `bist-gate` | BIST with a stuck bit planted in each macro in turn, and BIST from both starts on the final netlist. |
| `make clock-ends` | The registers at both ends of the clock arrivals at SS and FF, with their clock paths. |
| `make timing-paths`, `make macro-inputs`, `make picture` | Worst setup and hold paths of each mode at each corner; clock offset, setup and hold slack and hold cells at each SRAM's inputs at SS and FF; a picture of the routed GDS. |
| `make check-faults` | Each project check on a doctored database, which it must fail. |
| `make eco-faults` | The ECO merge on small cases of ASAP7 cells (tests/cases/eco): it must take the routed nets' wires, patches and generated vias, keep a held net's wire, and stop on a missing or unrouted net; the ECO's corner check must take two M3 corners 14 nm apart when one net is routed. |

The `signoff` command judges the design. The project's own checks cover only
the targets that it does not measure.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file. |
| tb/ | The self-checking bench and the macro models. |
| model/ | The reference model, the vector generator and the Murphi models. |
| tests/ | Vectors generated by model/gen_cases.py (cases/), and the scan-flush and reset benches. |
| constraints/ | One SDC per mode: func, bist and shift. |
| flow/ | Flow settings and Tcl hooks, driven by make. |
| signoff/ | Sign-off configuration and the locked limits. |
| scripts/ | The project's own checks and picture scripts. |
| doc/ | Specification, interface, design review, BIST and scan plan. |
| runs/ | Run records and report excerpts. |

## Status

Closed: full-size RTL of every unit, frozen at commit c0d9863 for the
layout of S13 and mended since (T6); the twelve-run
bench with the reference model's vectors; coverage and mutants in CI; two
Murphi models; constraints for the func, bist and shift modes; the flow from
a clean checkout to a fully routed database with no router marker (R8 to
R12) and its GDS; the ECO stage that repairs setup, hold and slew on the
extracted route in three rounds; the whole sign-off run in every mode at
SS, TT and FF with setup and hold met (S8, S11, S12, S13); LVS clean; IR
drop, power, equivalence, gate-level simulation and crossings pass; the
project's checks of utilization, floorplan, Vt mix, scan chains, scan flush,
reset and the macro clock windows (S13), each seen to fail on a doctored
input; BIST with a stuck bit in each of the 14 macros (BF2) and from both
starts on the final netlist (BG5, BG6); the hand-off views and their checks; CI with the test and the flow side by
side (P20, P22).

Open, each with its figure and its cause in runs/runs.rst. signoff/pending
lists the second and third.

- The mended RTL of T6 went through the whole flow in S14 (detailed route
  R13, ECO E25). Sign-off's slack, LVS, IR, power, equivalence, rtl,
  gatesim, coverage and mutants checks pass on it; routing and drc hold the
  corner-spacing markers below. Its last sign-off checks, its verdict and
  the project's checks (register skew, macro windows, scan flush, reset,
  BIST on the final netlist) were not finished in the session that ran
  it. Rows of the target table that name S13 are of the RTL of commit
  c0d9863.

- Corner spacing on S14: 223 markers in sign-off's routing check (107 M2,
  116 M3) and 83 in its sampled DRC windows (40 M2.S.6, 43 M3.S.6). All 223
  name a net that the ECO routed (runs/s14_eco.txt).

- Corner spacing on the ECO's routes: 197 markers in sign-off's routing
  check and 74 in its sampled DRC windows on S13 (the fewest, 145 and 47,
  on S12; S8: 327 and 111). Each lies between a wire that the ECO routed
  and a wire that its scratch route held as special wiring, where the
  detailed router does not judge the rule (D1). R8 without the ECO passes
  the routing check. Three ways missed: the scratch route itself (E13,
  E16), freeing the held nets around the markers (E14, stopped at a full
  route's pace) and routing the named nets again on the merged design
  (E15, 203 to 233 markers an attempt). A route of the touched nets among
  routed neighbours, which the router judges, ran at a third of a full
  route's pace in E1 and was not tried again.
- Register clock skew is 60.6 ps at SS and 60.1 ps at FF on S13 against
  the project's 60 ps (S12: 62.0 and 51.6 ps). Earlier routed misses are
  F1 101.5 ps, F2 98.3 ps, F3 78.4 ps, R6 82.8 ps, S8 64.0 ps, R9 84.9 ps
  and S10 60.8 ps at SS. The late ends sit behind tree nets whose far
  loads see 120 to 150 ps of routed slew (W6, W8, S13), which the
  placement estimate that the clock-tree step balances against shows only
  in part. Changes made at the causes traced: the branch step (K1), the
  span limit on the register tree's taps (K5, 84.9 to 60.8 ps), and three
  forms of a split of slow tree nets (K7 to K9, judged at global route:
  worse at SS or FF or both). The tree builder's buffer distance of 50 um
  (K10) gave 56.9 ps at SS and 63.4 ps at FF on its extracted route. Each
  of K8 to K10 gains at one corner and loses at the other, since the tree
  is balanced at SS alone; balancing against both corners was not tried.
  Sign-off's own clock checks pass.
- The SRAM clock delay of commit 610e0c0 (K6) acted on no macro in S13,
  whose macros were all within 12.2 ps of their targets on placement
  parasitics, so no routed run has exercised it. On S12, without it, two
  L2 TLB macros missed their windows (W7).
- The flow does not repeat exactly. Synthesis writes the assignment buffers
  of the span decoders in an order that changes from run to run, with the
  same cells and connections (W4). S13 got S10's netlist and then
  reproduced S10's route and S11's sign-off figures exactly, while S12 got
  the other order and a different route.
- The ECO session loses the wires of a few untouched nets in a round
  (five ``l1t_wb_line`` port nets in round 1 of S12, two nets in round 1 of S13), which are routed again
  with the touched nets. Which repair step marks them changed was not
  traced (W3).
- Mutants 17 and 100 survive in sign-off's mutants check, which does not
  read proofs. `make mutant-proofs` proves both equivalent to the RTL,
  the proof of 17 under the pipe's asserted rule that a DTLB flush comes
  only while the pipe is idle (runs/bench_closure.rst, run T5). Both
  proofs pass on the mended RTL, and both control mutants fail (T8).
- The sweep-start cases of ``bist_reg`` (T9) do not cover a start during a
  run started through BIST_CTRL, during the walk after a power-on reset, or
  in the first 4 and last 20 cycles of the walk after a run. Cases B and C
  rest on a probe-free BIST run.
- The bench's L1 model does not judge updates that leave during a power-on
  reset, and the probe cases of ``bist_reg`` and ``bist_pin`` rest on a
  probe-free BIST run repeating exactly, which the bench checks (T6).
