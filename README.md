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

![Routed layout, run S11](runs/layout_s11.png)

The picture shows the GDS of run S11, M4 to M7 only: M4 blue, M5 red, M6
green, M7 orange. The fill bus runs north-south through the corridor at 58%
of the width. The RTL is frozen at commit c0d9863.

The design is not signed off. The best run is S11: ``make signoff
RECORD=--record JOBS=14`` at commit 03c3b94 in the clone of run S10, whose
stages from synthesis to the detailed route stood by their keys, so only
the ECO stage and the later steps ran again (1 h 29 min). Its verdict is
SIGNOFF OPEN with 26 checks passed and two open under signoff/pending:
routing (197 corner-spacing markers) and drc (21 M2.S.6 and 53 M3.S.6 in
the sampled windows). Every marker lies between a wire that the ECO routed
and a wire that its scratch route held as fixed metal (run D1). Slack
passes in every mode and corner (setup +14.8 ps at SS, hold +2.2 ps at
FF), and so do electrical, clocks, LVS, IR drop (1.51%), power,
equivalence and gate-level simulation. Of the project's checks only the
register clock skew misses, 60.6 ps at SS and 60.1 ps at FF against
60 ps, listed in signoff/pending.

The last run from a clean checkout is S10 (commit 2169084, 3 h 10 min from
an empty build folder, detailed route 1 h 8 min at 34.8 GB). It gave
SIGNOFF FAIL on one setup path of the reset port (-0.7 ps), which its ECO
stage had read as +4.7 ps. Commit 03c3b94 repairs below a 10 ps setup
margin, and S11 is that change on S10's route. A single make signoff from
a clean checkout of 03c3b94 has not run.

## Targets and results

The table gives each target of the requirements with the figure measured so
far and the run that produced it (runs/runs.rst). Runs C7, G5 and R5 are
the flow of commit 89a5e9f on the RTL of commit c0d9863, and F3 is R5's
database taken to the final stage without the ECO. R8 is the flow of
commit d1ff65e from a clean clone to the route, E16 the ECO stage of
commit 449ed06 on it, and S8 the sign-off run and project checks on that
database (runs/s8_signoff.txt, runs/s8_figures.txt, runs/signoff.csv).
S3 is an earlier sign-off run (runs/s3_figures.txt). CI run P20 is the
CI script in a clean clone of commit 2a26779. R9 is the route of run S9
from a clean clone of commit c4f62c2. S10 is the flow of commit 2169084
from a clean clone through sign-off, and S11 the ECO stage of commit
03c3b94 on S10's route R10 with sign-off and the project's checks
(runs/s11_signoff.txt, runs/s11_figures.txt, runs/signoff.csv). Rows that
name S8 were not measured again where S11's figure is the same check's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | met: +14.8 ps (func and bist); shift met | S11 |
| Hold, 10 ps uncertainty | met at every corner | met: +3.3 ps SS, +6.9 ps TT, +2.2 ps FF | S11 |
| Registers at ports near the mean clock | 62.5 ps | 34.9 ps at worst | S11 |
| Register clock skew (project check) | 60 ps | 60.6 ps SS, 60.1 ps FF, pending (S10: 60.8 and 60.5 ps; S8: 64.0 and 60.7 ps; R9: 84.9 and 76.0 ps; R6: 82.8 and 61.5 ps) | S11, `make clock-check` |
| Clock-pin slew | 60 ps | 33.1 ps at worst (clocks passes) | S11 |
| Data slew | 0.32 ns | met at SS, TT and FF (electrical passes) | S11 |
| Operations on TLB hits | 2 per cycle | 2.000 | S8, bench `test=workload` |
| Operation to address and fault | at most 5 cycles | 4 | S8 |
| Capability-load data to result | at most 5 cycles | 4 | S8 |
| BIST, start to done | at most 50,000 cycles | 7,559 | S8, bench `test=bist_reg` |
| BIST reaches every macro | 14 macros (TC_WAYS 2) | a stuck bit in each macro sets only its fail bit; both starts pass on the netlist of S11 (7,469 cycles) | BF2, BG4 |
| Starting utilization | 53% | 53.5% at placement (buffers out, as the plan counts) | P9 |
| Outline | 3:2, east-west | core 273.35 x 181.98 um (1.502:1), die 277.43 x 186.28 um (51,680 um2, goal at most 52,200) | S8 |
| Scan | at most 16 chains of 800 flops | 16 chains, longest 681; all 16 flush through S11's netlist | S11, `make scan-flush-final` |
| Cells | about 50,000 | 73,530 placed in the final database | S11 |
| SLVT share | at most 35% of cells | 8.4% | S8, `make vt-mix` |
| Early macro clocks (DR-12) | macro inputs meet hold with hold cells at no more than 1% of them; early macros 10 to 80 ps before the mean, bitmaps within 40 ps | met: early macros 36.7 to 58.9 ps early at SS and 15.4 to 36.0 ps at FF, bitmaps -20.0 to +32.2 ps; inputs keep 75.5 ps of setup (SS) and 8.3 ps of hold (FF) with 3 hold cells at 2,372 macro inputs | S8, `make clock-check`, `make macro-inputs` |
| Hold cells | counted | 2,850 after the tree and 3,474 after global route (R5: 3,189 and 3,678) | C8, G6 |
| Signal layers | M1 to M7 | M1 to M7; M8 and M9 carry only power | S8 |
| Static IR drop | 2% per rail | 1.51% at worst | S11 |
| Power, workload at TT | none | 73.2 mW, 59.1 mW of it the macros' assumed power | S11 |
| Coverage | 90% of lines and branches | 99.25% and 98.34% | S8 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the two survivors proved equivalent | S8, T5 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the final netlist | S8 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass | S8 |
| Structure and crossings | clean | pass, 72 unread capability bits listed with their reason | S8 |
| Routing | clean | 197 corner-spacing markers (57 M2, 139 M3, 1 M4) between ECO-routed and held wires, pending (S8: 327); R8 without the ECO passes | S11, D1 |
| DRC, LVS | clean | LVS passes; DRC: 21 M2.S.6 and 53 M3.S.6 in the sampled windows, pending | S11 |
| Antennas | clean | the kit has no antenna rules | S8 |
| Detailed route, time and memory | within one session | 1 h 7 min 58 s, 34.8 GB on 11 threads, no marker left (R10); 1 h 23 min 56 s, 35.4 GB (R9) | R10, R9 |
| ECO route of the touched nets | within one session | three rounds in 42 min on R10, no router marker left: round 1 left 4 markers in its first attempt and none in the second, which routed only the 24 nets at them (E22); on R9 the earlier loop stopped with 3 markers (E17) | E22, E17 |
| CI | about 20 minutes | 12 min 5 s alone (P20); 16 min 41 s on four cores beside an ECO stage (P21, commit 03c3b94) | P20, P21 |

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

Closed: full-size RTL of every unit, frozen at commit c0d9863; the twelve-run
bench with the reference model's vectors; coverage and mutants in CI; two
Murphi models; constraints for the func, bist and shift modes; the flow to a
fully routed database with no router marker and its GDS (R8; R9 routed with no marker too); the ECO
stage that repairs setup, hold and slew on the extracted route in three
rounds; the whole sign-off run in every mode at SS, TT and FF with setup
and hold met (S8); LVS clean; IR drop, power, equivalence, gate-level
simulation and crossings pass; the project's checks of utilization,
floorplan, Vt mix, scan chains, scan flush and reset, each seen to fail on
a doctored input; BIST with a stuck bit in each of the 14 macros (BF2);
CI with the test and the flow side by side (P19, P20).

Open, each with its figure and its cause in runs/runs.rst. signoff/pending
lists the corner spacing and the register skew.

- ``make signoff`` from a clean checkout of the current flow has not run.
  S10 (clean clone of 2169084) failed sign-off on one reset-port setup
  path by 0.7 ps. S11 reran its ECO stage and later steps at 03c3b94 and
  is open only on listed items. The ECO's attempt loop now keeps each
  attempt's wires and routes again only the nets at its markers (E22:
  4 markers, then none); on R9 the earlier loop stopped (E17, E20).
- Corner spacing on the ECO's routes: 197 markers in sign-off's routing
  check and 74 in its sampled DRC windows (S11; S8: 327 and 111). Each lies between a wire
  that the ECO routed and a wire that its scratch route held as special
  wiring, where the detailed router does not judge the rule (D1). R8
  without the ECO passes the routing check. Three ways missed: the scratch
  route itself (E13, E16), freeing the held nets around the markers (E14,
  stopped at a full route's pace) and routing the named nets again on the
  merged design (E15, 203 to 233 markers an attempt). The ECO stage counts
  these markers in its report. A route of the touched nets among routed
  neighbours, which the router judges, ran at a third of a full route's
  pace in E1 and was not tried again.
- Register clock skew is 60.6 ps at SS and 60.1 ps at FF on S11 (S10:
  60.8 ps, with K5's span limit; S8: 64.0 ps) against the project's 60 ps.
  On S10 the late end is a gated family behind a delay buffer of the gated
  tree whose net reaches 15 inputs over 70.6 x 64.5 um, where the span
  limit does not apply (W6). Earlier routed misses (F1 101.5 ps, F2
  98.3 ps, F3 78.4 ps, R6 82.8 ps, R9 84.9 ps at SS). Sign-off's own
  clock checks pass. S8's late end is four flops on one leaf of the register tree,
  behind a branch buffer whose net reaches 15 inputs over 88 x 65 um with
  up to 143 ps of slew at its far end; without them the skew is 53.8 ps at
  SS and 56.4 ps at FF (W2). On R9 (84.9 ps at SS, 76.0 ps at FF) the
  late end is a leaf behind such a net one level higher, at 202 ps of
  slew (W5), so the clock-tree step's loading of far branch nets is the
  cause. Commit d49aae1 limits each tap's net to 100 um of half-perimeter
  in that step; on R9's placement this brings the skew on placement
  parasitics from 69.8 to 49.8 ps at SS, and on global-route parasitics
  from 81.8 to 59.8 ps (K5). It has not been routed.
  On R6 the late end was 11 gated families of the tag cache behind two of
  the tree builder's delay buffers (C8).
- Release 1.0 is not made: S8 is not signed off and is not a run from a
  clean checkout, and the clean-checkout run S9 stopped in the ECO
  stage. The hand-off views build from S8's database and their checks
  pass (S8), and the integration notes, the BIST and scan plan and
  the pin table are brought to S8.
- The ECO session loses the wire of one untouched net in each round
  (``u_pipe0.accept_cap_fault[0]`` in round 1, ``l1t_wb_valid`` in rounds
  2 and 3 of E16), which is routed again with the touched nets. The
  incremental global route drops it after the repair (W3); which repair
  step marked the net as changed was not traced.
- Two clean clones of the same flow gave different routes (R7, R8 and
  R9: 23,846, 24,114 and 23,476 markers after the first pass), so the
  flow does not repeat exactly. The first difference is in synthesis:
  the order, and so the names, of 168 assignment buffers in the sweep
  engine's span decoder changes from one synthesis to the next (W4). The
  ECO stage repeated exactly on one route (E13 and E16).
- Mutants 18 and 100 survive in sign-off's mutants check, which does not
  read proofs. `make mutant-proofs` proves both equivalent to the RTL,
  the proof of 18 under the pipe's asserted rule that a DTLB flush comes
  only while the pipe is idle (runs/bench_closure.rst, run T5).

## Hand-off

`make handoff` writes the views into build/handoff from the final
database: the GDS with each SRAM referenced by name, the LEF abstract, the
Verilog netlist with and without supply pins, Liberty for SS, TT and FF
(each corner in a session of its own), the SPEF, the SDC of the func, bist
and shift modes, and the pin table. It stops when a view is missing or
empty, when the abstract leaves out a pin, a supply pin or a routing
layer's obstruction, when the GDS does not reference every macro, and when
doc/pin_order.csv is not the database's pin table. The views are not
committed. doc/integration.rst is the datasheet for the chip team and
doc/bist_scan_plan.rst the BIST and scan plan.

S11's make signoff built the views from its final database, and their
checks passed (the committed pin table is that database's).
doc/integration.rst and doc/bist_scan_plan.rst still give S8's figures,
which S11 has not replaced. Known limits of the views of S8: the block is not signed off (corner
spacing and register skew above); the macros have a typical-only timing
view, so every time that passes a macro is an estimate; no chip-level run
has read the views. Build times of S8 on this machine (15 cores): route R8
1 h 39 min from synthesis, the ECO stage 1 h 7 min, sign-off 27 min at
-j 14, and the project's checks 20 min.
