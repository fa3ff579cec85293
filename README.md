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

![Routed layout, run S15](runs/layout_s15.png)

The picture shows the GDS of run S15, M4 to M7 only: M4 blue, M5 red, M6
green, M7 orange. The fill bus runs north-south through the corridor at 58%
of the width.

The RTL was frozen at commit 287a40a for run S15, which took it from a
clean clone through the flow, the sign-off command and the project's
checks (runs/runs.rst). The design is not signed off. The sign-off command gave SIGNOFF OPEN: 26
checks pass, and routing and drc are open under signoff/pending on the
corner spacing of the ECO's routes (397 markers in the routing check, 101
M2.S.6 and 110 M3.S.6 in the sampled DRC windows). Setup and hold are met
in every mode and corner, and LVS, IR drop, power, equivalence, rtl,
gate-level simulation, coverage and mutants pass. Of the project's checks
only the clock check misses, on the register skew (77.4 ps at SS, 76.9 ps
at FF, against 60 ps) and on three DTLB macros' clock windows at FF, also
in signoff/pending. Each open item has missed three or more changes made
at its traced cause, apart from the macro windows at FF, whose cause was
not traced. The Status section lists them.

## Targets and results

The table gives each target of the requirements with the figure measured
and the run that produced it (runs/runs.rst). S15 is the flow of commit
8bfc1f5 on the RTL of 287a40a, with the sign-off command and the project's
checks run on its final database with the bench of commit 20fcbbb
(runs/s15_signoff.txt, runs/s15_figures.txt, runs/signoff.csv). Rows that
name another run give a figure that S15 did not measure again: P9 is a
placement run, BF2 the bench with a stuck bit in each macro, T9 the bench
and mutant proofs of the present RTL, D1 the diagnosis of the corner
spacing, and P29 the CI run of the present commit's parent.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | met: +15.7 ps (func and bist); shift met | S15 |
| Hold, 10 ps uncertainty | met at every corner | met: +5.8 ps SS, +8.9 ps TT, +5.1 ps FF | S15 |
| Registers at ports near the mean clock | 62.5 ps | 49.7 ps at worst | S15 |
| Register clock skew (project check) | 60 ps | 77.4 ps SS, 76.9 ps FF, pending | S15, `make clock-check` |
| Macro clock windows (DR-12, project check) | early macros 10 to 80 ps before the mean, bitmaps within 40 ps | met at SS; at FF three DTLB macros miss (-8.0, -5.3 and +0.1 ps), pending | S15, `make clock-check` |
| Clock-pin slew | 60 ps | 30.7 ps at worst (clocks passes) | S15 |
| Data slew | 0.32 ns | met at SS, TT and FF (electrical passes) | S15 |
| Operations on TLB hits | 2 per cycle | 2.000 | S15, bench `test=workload` |
| Operation to address and fault | at most 5 cycles | 4 | S15 |
| Capability-load data to result | at most 5 cycles | 4 | S15 |
| BIST, start to done | at most 50,000 cycles | 7,557 | S15, bench `test=bist_reg` |
| BIST reaches every macro | 14 macros (TC_WAYS 2) | a stuck bit in each macro sets only its fail bit (BF2); both starts pass on the final netlist of S15 (7,469 cycles), and a planted fault sets only its bit | BF2, S15 |
| Starting utilization | 53% | 52.1% at the start of placement by the floorplan check (passes); 53.5% with buffers out, as the plan counts (P9) | S15, P9 |
| Outline | 3:2, east-west | core 273.40 x 181.98 um (1.502:1), die 277.46 x 186.30 um (51,691 um2, goal at most 52,200) | S15 |
| Scan | at most 16 chains of 800 flops | 16 chains, longest 682; all 16 flush through S15's netlist | S15, `make scan-flush-final` |
| Cells | about 50,000 | 73,426 in the final database | S15 |
| SLVT share | at most 35% of cells | 7.9% | S15, `make vt-mix` |
| Hold cells | counted | 2,808 after the tree and 3,526 after global route | S15 |
| Signal layers | M1 to M7 | M1 to M7; M8 and M9 carry only power | S15 |
| Static IR drop | 2% per rail | 1.52% at worst | S15 |
| Power, workload at TT | none | 73.2 mW, 59.1 mW of it the macros' assumed power | S15 |
| Coverage | 90% of lines and branches | 99.10% of lines and 98.24% of branches | S15 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivors 17 and 100 proved equivalent to the RTL by `make mutant-proofs` | S15, T9 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the final netlist | S15 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass | S15 |
| Structure and crossings | clean | pass | S15 |
| Routing | clean | 397 corner-spacing markers (174 M2, 222 M3, 1 M4) between ECO-routed and held wires, pending; R8 without the ECO passes | S15, D1 |
| DRC, LVS | clean | LVS passes; DRC: 101 M2.S.6 and 110 M3.S.6 in the sampled windows, pending | S15 |
| Antennas | clean | the kit has no antenna rules | S15 |
| Detailed route, time and memory | within one session | 2 h 19 min 28 s, 34.8 GB on 11 threads, no marker left (R14) | S15 |
| ECO route of the touched nets | within one session | three rounds in 2 h 4 min, no router marker left after the last attempt of each round (E26) | S15 |
| Whole run from a clean checkout | outside CI | 5 h 40 min to the final database, then 47 min for the sign-off command and the project's checks side by side | S15 |
| CI | about 20 minutes | 31 min 6 s on four cores beside a detailed route (P29, commit 20fcbbb); 12 min 5 s alone on an earlier commit (P20) | P29, P20 |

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
  gives the later run S15.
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

Closed: full-size RTL of every unit, frozen at commit 287a40a for the
layout of S15; the twelve-run bench with the reference model's vectors and
the directed cases of T8 and T9; coverage and mutants in CI; two Murphi
models; constraints for the func, bist and shift modes; the flow from a
clean checkout to a fully routed database with no router marker (R8 to
R14) and its GDS; the ECO stage that repairs setup, hold and slew on the
extracted route in three rounds; the whole sign-off run in every mode at
SS, TT and FF with setup and hold met (S8, S11 to S15); LVS clean; IR
drop, power, equivalence, gate-level simulation and crossings pass; the
project's checks of utilization, floorplan, Vt mix, scan chains, scan
flush and reset, each seen to fail on a doctored input; BIST with a stuck
bit in each of the 14 macros (BF2) and from both starts on the final
netlist; the hand-off views and their checks; CI with the test and the
flow side by side (P20, P29).

Open, each with its figure and its cause in runs/runs.rst. signoff/pending
lists the first three.

- Corner spacing on the ECO's routes: 397 markers in sign-off's routing check and 211 in its sampled DRC windows on S15 (the fewest, 145 and 47, on S12; S14: 223 and 83). Each lies between a wire
  that the ECO routed and a wire that its scratch route held as special
  wiring, where the detailed router does not judge the rule (D1). R8
  without the ECO passes the routing check. Three ways missed: the scratch
  route itself (E13, E16), freeing the held nets around the markers (E14,
  stopped at a full route's pace) and routing the named nets again on the
  merged design (E15, 203 to 233 markers an attempt). A route of the
  touched nets among routed neighbours, which the router judges, ran at a
  third of a full route's pace in E1 and was not tried again.
- Register clock skew is 77.4 ps at SS and 76.9 ps at FF on S15 against
  the project's 60 ps. Earlier routed misses at SS are F1 101.5 ps, F2
  98.3 ps, F3 78.4 ps, R6 82.8 ps, S8 64.0 ps, R9 84.9 ps, S10 60.8 ps,
  S12 62.0 ps and S13 60.6 ps. The late ends sit behind tree nets whose far
  loads see 120 to 150 ps of routed slew (W6, W8, S13), which the
  placement estimate that the clock-tree step balances against shows only
  in part. Changes made at the causes traced: the branch step (K1), the
  span limit on the register tree's taps (K5, 84.9 to 60.8 ps), and three
  forms of a split of slow tree nets (K7 to K9, judged at global route:
  worse at SS or FF or both). The tree builder's buffer distance of 50 um
  (K10) gave 56.9 ps at SS and 63.4 ps at FF on its extracted route. Each
  of K8 to K10 gains at one corner and loses at the other, since the tree
  is balanced at SS alone; balancing against both corners was not tried.
  Why S15's tree ends 17 ps wider than S13's was not traced. Sign-off's
  own clock checks pass.
- At FF three DTLB macros sit outside their early clock window on S15
  (-8.0, -5.3 and +0.1 ps from the mean against -80 to -10 ps), while every
  macro is in its window at SS. Two of them hang on the delay net that the
  SRAM clock delay of commit 610e0c0 (K6) inserted to reach their target
  at SS, the first routed run in which it acted. The delay is set at SS
  alone. The cause was not traced further.
- The flow does not repeat exactly. Synthesis writes the assignment buffers
  of the span decoders in an order that changes from run to run, with the
  same cells and connections (W4), so each new RTL gives a new placement
  and route.
- The ECO session loses the wires of a few untouched nets in a round (two
  nets in round 1 of S15), which are routed again with the touched nets.
  Which repair step marks them changed was not traced (W3). The ECO stage
  took 2 h 4 min on S15 (S13: 45 min), and its first round needed four
  route attempts; why it slowed was not traced.
- Mutants 17 and 100 survive in sign-off's mutants check, which does not
  read proofs. `make mutant-proofs` proves both equivalent to the RTL,
  the proof of 17 under the pipe's asserted rule that a DTLB flush comes
  only while the pipe is idle (runs/bench_closure.rst, run T5; T9 on the
  present RTL).
- The sweep-start cases of ``bist_reg`` (T9) do not cover a start during a
  run started through BIST_CTRL, during the walk after a power-on reset, or
  in the first 4 and last 20 cycles of the walk after a run. Cases B and C
  rest on a probe-free BIST run.
- The bench's L1 model does not judge updates that leave during a power-on
  reset, and the probe cases of ``bist_reg`` and ``bist_pin`` rest on a
  probe-free BIST run repeating exactly, which the bench checks (T6).
