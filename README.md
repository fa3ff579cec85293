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

![Routed layout, run S17](runs/layout_s17.png)

The picture shows the GDS of run S17, M4 to M7 only: M4 blue, M5 red, M6
green, M7 orange. The fill bus runs north-south through the corridor at 58%
of the width.

The RTL was frozen at commit 287a40a. Run S17 took it through the flow of
commit 8a90870, the sign-off command and the project's checks
(runs/runs.rst). Its placement is that of run S16, which rebuilt the same
RTL from an empty build folder, and its clock tree and global route are
those of trial K11, made with the committed change on four threads. The
design is not signed off. The sign-off command gave SIGNOFF OPEN: 26
checks pass, and routing and drc are open under signoff/pending on the
corner spacing of the ECO's routes (223 markers in the routing check, 32
M2.S.6 and 54 M3.S.6 in the sampled DRC windows). Setup and hold are met
in every mode and corner, every register on a port path lies within 38.1
ps of the mean clock arrival, and LVS,
IR drop, power, equivalence, rtl, gate-level simulation, coverage and
mutants pass. Of the project's checks only the clock check misses, on the
register skew at SS (72.2 ps against 60 ps; 51.6 ps at FF), which stands in
signoff/pending. Each open item has missed three or more changes made at
its traced cause. The Status section lists them.

## Targets and results

The table gives each target of the requirements with the figure measured
and the run that produced it (runs/runs.rst). S17 is the flow of commit
8a90870 on the RTL of 287a40a, with the sign-off command and the project's
checks run on its final database with the bench of commit 41bfa3f
(runs/s17_signoff.txt, runs/s17_figures.txt, runs/signoff.csv). Rows that
name another run give a figure that S17 did not measure again: P9 is a
placement run, BF2 the bench with a stuck bit in each macro, T9 and T10
the bench and mutant proofs of the present RTL, D1 the diagnosis of the
corner spacing, and P30 and P31 the CI runs of earlier commits of this
series.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | met: +19.3 ps (func and bist); shift met | S17 |
| Hold, 10 ps uncertainty | met at every corner | met: +5.7 ps SS, +6.5 ps TT, +5.0 ps FF | S17 |
| Registers at ports near the mean clock | 62.5 ps | 38.1 ps at worst, at SS (31.9 ps TT, 29.8 ps FF; clocks passes); S16, before the tap limit K11: 85.3 ps at SS by `make port-clocks` | S17, S16 |
| Register clock skew (project check) | 60 ps | 72.2 ps SS, pending; 51.6 ps FF | S17, `make clock-check` |
| Macro clock windows (DR-12, project check) | early macros 10 to 80 ps before the mean, bitmaps within 40 ps | met at SS and FF | S17, `make clock-check` |
| Clock-pin slew | 60 ps | 28.4 ps at worst (clocks passes) | S17 |
| Data slew | 0.32 ns | met at SS, TT and FF (electrical passes) | S17 |
| Operations on TLB hits | 2 per cycle | 2.000 | S17, bench `test=workload` |
| Operation to address and fault | at most 5 cycles | 4 | S17 |
| Capability-load data to result | at most 5 cycles | 4 | S17 |
| BIST, start to done | at most 50,000 cycles | 7,557 | S17, bench `test=bist_reg` |
| BIST reaches every macro | 14 macros (TC_WAYS 2) | a stuck bit in each macro sets only its fail bit (BF2); both starts pass on the final netlist of S17 (7,469 cycles), and a planted fault sets only its bit | BF2, S17 |
| Starting utilization | 53% | 52.1% at the start of placement by the floorplan check (passes); 53.5% with buffers out, as the plan counts (P9) | S17, P9 |
| Outline | 3:2, east-west | core 273.40 x 181.98 um (1.502:1), die 277.46 x 186.30 um (51,691 um2, goal at most 52,200) | S17 |
| Scan | at most 16 chains of 800 flops | 16 chains, longest 682; all 16 flush through S17's netlist | S17, `make scan-flush-final` |
| Cells | about 50,000 | 73,127 in the final database | S17 |
| SLVT share | at most 35% of cells | 7.8% | S17, `make vt-mix` |
| Hold cells | counted | 2,812 after the tree and 3,242 after global route | S17 (K11) |
| Signal layers | M1 to M7 | M1 to M7; M8 and M9 carry only power | S17 |
| Static IR drop | 2% per rail | 1.52% at worst | S17 |
| Power, workload at TT | none | 73.2 mW, 59.1 mW of it the macros' assumed power | S17 |
| Coverage | 90% of lines and branches | 99.10% of lines and 98.24% of branches | S17 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivors 17 and 100 proved equivalent to the RTL by `make mutant-proofs` | S17, T9 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the final netlist | S17 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass | S17 |
| Structure and crossings | clean | pass | S17 |
| Routing | clean | 223 corner-spacing markers (74 M2, 147 M3, 2 M4) after the ECO, pending; R8 without the ECO passes | S17, D1 |
| DRC, LVS | clean | LVS passes; DRC: 32 M2.S.6 and 54 M3.S.6 in the sampled windows, pending | S17 |
| Antennas | clean | the kit has no antenna rules | S17 |
| Detailed route, time and memory | within one session | 1 h 4 min 56 s, 35.7 GB on 11 threads, no marker left (R16) | S17 |
| ECO route of the touched nets | within one session | three rounds in 41 min, no router marker left after the last attempt of each round (E28) | S17 |
| Whole run from an empty build folder | outside CI | 2 h 20 min to the final database on S16, with nothing else heavy beside it; then 25 min for the sign-off command at `-j 13`, the hand-off views and the project's checks side by side for the sign-off command and the project's checks side by side on S17 | S16, S17 |
| CI | about 20 minutes | 12 min 35 s alone on 15 cores (P31, commit dc11332); 16 min 43 s on four cores beside a detailed route (P30, commit c7d37d2) | P31, P30 |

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
  gives the later run S17.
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
| `make port-clocks` | The port registers' clock arrivals against the mean at SS and FF, by clock-gate family: a report for tracing the port skew that sign-off's clocks check judges. |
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

Closed: full-size RTL of every unit, frozen at commit 287a40a; the
twelve-run bench with the reference model's vectors and the directed cases
of T8, T9 and T10; coverage and mutants in CI; two Murphi models;
constraints for the func, bist and shift modes; the flow from an empty
build folder to a fully routed database with no router marker (R8 to R16)
and its GDS; the ECO stage that repairs setup, hold and slew on the
extracted route in three rounds, with a hold cell for each endpoint that
the hold repair leaves short (E28); the whole sign-off run in every mode at
SS, TT and FF with setup and hold met (S8, S11 to S15, S17); the port
registers within sign-off's 62.5 ps of the mean clock arrival, with the
branch step's tap load limit (K11, S17); LVS clean; IR drop, power,
equivalence, gate-level simulation and crossings pass; the project's
checks of utilization, floorplan, Vt mix, scan chains, scan flush and
reset, each seen to fail on a doctored input; BIST with a stuck bit in each
of the 14 macros (BF2) and from both starts on the final netlist; the
hand-off views and their checks; CI with the test and the flow side by side
(P20, P29, P30, P31).

Open, each with its figure and its cause in runs/runs.rst. signoff/pending
lists the first two.

- Corner spacing on the ECO's routes: 223 markers in sign-off's routing
  check and 86 in its sampled DRC windows on S17 (S15: 397 and 211; the
  fewest, 145 and 47, on S12). On S7 each lay between a wire that the ECO
  routed and a wire that its scratch route held as special wiring, where
  the detailed router does not judge the rule (D1); S17's markers were not
  traced one by one. R8
  without the ECO passes the routing check. Three ways missed: the scratch
  route itself (E13, E16), freeing the held nets around the markers (E14,
  stopped at a full route's pace) and routing the named nets again on the
  merged design (E15, 203 to 233 markers an attempt). A route of the
  touched nets among routed neighbours, which the router judges, ran at a
  third of a full route's pace in E1 and was not tried again.
- Register clock skew is 72.2 ps at SS on S17 against the project's 60 ps,
  and 51.6 ps at FF. Earlier routed misses at SS are F1 101.5 ps, F2
  98.3 ps, F3 78.4 ps, R6 82.8 ps, S8 64.0 ps, R9 84.9 ps, S10 60.8 ps,
  S12 62.0 ps, S13 60.6 ps and S15 77.4 ps. The late ends sit behind tree
  nets whose far loads see more routed slew than the placement estimate
  that the clock-tree step balances against (W6, W8, S13, S16). Changes
  made at the causes traced: the branch step (K1), the span limit on the
  register tree's taps (K5, 84.9 to 60.8 ps), three forms of a split of
  slow tree nets (K7 to K9, judged at global route: worse at SS or FF or
  both), the tree builder's buffer distance (K10: 56.9 ps at SS and 63.4
  ps at FF on its extracted route), and the tap load limit (K11: 58.6 ps at
  SS and 47.0 ps at FF at global route, 68.7 and 48.8 ps on the extracted
  route R16, 72.2 and 51.6 ps on S17's final database). The tree is
  balanced at SS alone; balancing against both corners was not tried.
  Sign-off's own clock checks pass.
- The flow does not repeat exactly. Synthesis writes the assignment buffers
  of the span decoders in an order that changes from run to run, with the
  same cells and connections (W4), so each rebuild gives a new placement
  and route. The figures of a rebuild differ from the recorded run's: S16,
  a rebuild of S15's inputs, put port registers 85.3 ps from the mean at
  SS where S15 had 49.7 ps, and left one hold endpoint 0.163 ps short at
  FF. The sign-off command judges one build, so a rebuild can fail items
  that the recorded run passed.
- The ECO session loses the wires of a few untouched nets in a round (one
  net in round 1 of S17), which are routed again with the touched nets.
  Which repair step marks them changed was not traced (W3).
- Mutants 17 and 100 survive in sign-off's mutants check, which does not
  read proofs. `make mutant-proofs` proves both equivalent to the RTL,
  the proof of 17 under the pipe's asserted rule that a DTLB flush comes
  only while the pipe is idle (runs/bench_closure.rst, run T5; T9 on the
  present RTL).
- The sweep-start cases of ``bist_reg`` (T9) do not cover a start during a
  run started through BIST_CTRL, during the walk after a power-on reset, or
  in the first 4 and last 20 cycles of the walk after a run. Cases B and C
  rest on a probe-free BIST run.
- The reset case with loads at full rate (T10) resets the block alone, for
  5 and 15 cycles, with untagged loads only; a power-on reset or a load
  that waits for a bitmap line at the reset is not in it.
- The bench's L1 model does not judge updates that leave during a power-on
  reset, and the probe cases of ``bist_reg`` and ``bist_pin`` rest on a
  probe-free BIST run repeating exactly, which the bench checks (T6).
