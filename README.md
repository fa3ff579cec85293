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

![Routed layout, run S8](runs/layout_s8.png)

The picture shows the GDS of run S8, M4 to M7 only: M4 blue, M5 red, M6
green, M7 orange. The fill bus runs north-south through the corridor at 58%
of the width. The RTL is frozen at commit c0d9863.

The design is not signed off. The latest whole run is S8: route R8 (the
flow from synthesis of commit d1ff65e to a detailed route with no marker,
1 h 39 min, detailed route 1 h 5 min at 35.2 GB on 11 threads), then
``make signoff RECORD=--record`` in the same clone at commit 449ed06. It
rebuilt the ECO stage (1 h 7 min), whose database had the content of S7's,
so the final stage stood, and then ran the hand-off views, sign-off
(27 min) and the project's checks. S8 is not a run from a clean
checkout. Its verdict is SIGNOFF OPEN with 26 checks passed and two open
under signoff/pending: routing (327 corner-spacing markers) and drc (27
M2.S.6 and 84 M3.S.6 corner spacings in the sampled windows). Every marker
lies between a wire that the ECO routed and a wire that its scratch route
held as fixed metal, where the detailed router does not judge the rule
(run D1). Slack passes in every mode and corner (setup +27.7 ps at SS,
hold +5.0 ps at FF), and so do electrical, clocks, lvs, IR drop (1.51%),
power, equivalence and gate-level simulation. Of the project's checks,
the floorplan, Vt mix, scan flush, reset and gate-level BIST checks pass;
register clock skew is 64.0 ps at SS and 60.7 ps at FF against 60 ps,
listed in signoff/pending (runs/runs.rst, D1, E14, E15, E16, S8 and BG3).

The run from a clean checkout, S9 (``make signoff RECORD=--record`` in a
clean clone of commit c4f62c2, 04:14 to 07:23), did not reach sign-off.
Its route R9 has no marker (detailed route 1 h 24 min at 35.4 GB on 11
threads), but the ECO stage stopped in its first round: the scratch route
of the touched nets left 5, 7 and 3 markers in its three attempts (E17).
Each attempt routes every touched and freed net again, so it clears the
places that it frees and leaves markers elsewhere. Neither more router
passes (E18) nor padding of the new cells (E19) changed the first
attempt's markers.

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
from a clean clone of commit c4f62c2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | met: +27.7 ps (func and bist); shift met | S8 |
| Hold, 10 ps uncertainty | met at every corner | met: +12.0 ps SS, +7.9 ps TT, +5.0 ps FF | S8 |
| Registers at ports near the mean clock | 62.5 ps | 40.2 ps at worst | S8 |
| Register clock skew (project check) | 60 ps | 64.0 ps SS, 60.7 ps FF, pending (R9: 84.9 and 76.0 ps; R6: 82.8 and 61.5 ps; F3: 78.4 and 71.5 ps; F2: 98.3 and 80.0 ps) | S8, `make clock-check` |
| Clock-pin slew | 60 ps | 30.9 ps at worst (clocks passes) | S8 |
| Data slew | 0.32 ns | met at SS, TT and FF (electrical passes) | S8 |
| Operations on TLB hits | 2 per cycle | 2.000 | S8, bench `test=workload` |
| Operation to address and fault | at most 5 cycles | 4 | S8 |
| Capability-load data to result | at most 5 cycles | 4 | S8 |
| BIST, start to done | at most 50,000 cycles | 7,559 | S8, bench `test=bist_reg` |
| BIST reaches every macro | 14 macros (TC_WAYS 2) | a stuck bit in each macro sets only its fail bit; both starts pass on the netlist of S8 | BF2, BG3 |
| Starting utilization | 53% | 53.5% at placement (buffers out, as the plan counts) | P9 |
| Outline | 3:2, east-west | core 273.35 x 181.98 um (1.502:1), die 277.43 x 186.28 um (51,680 um2, goal at most 52,200) | S8 |
| Scan | at most 16 chains of 800 flops | 16 chains, longest 681; all 16 flush through S8's netlist | S8, `make scan-flush-final` |
| Cells | about 50,000 | 65,644 synthesized, 73,652 placed in the final database | S8 |
| SLVT share | at most 35% of cells | 8.4% | S8, `make vt-mix` |
| Early macro clocks (DR-12) | macro inputs meet hold with hold cells at no more than 1% of them; early macros 10 to 80 ps before the mean, bitmaps within 40 ps | met: early macros 36.7 to 58.9 ps early at SS and 15.4 to 36.0 ps at FF, bitmaps -20.0 to +32.2 ps; inputs keep 75.5 ps of setup (SS) and 8.3 ps of hold (FF) with 3 hold cells at 2,372 macro inputs | S8, `make clock-check`, `make macro-inputs` |
| Hold cells | counted | 2,850 after the tree and 3,474 after global route (R5: 3,189 and 3,678) | C8, G6 |
| Signal layers | M1 to M7 | M1 to M7; M8 and M9 carry only power | S8 |
| Static IR drop | 2% per rail | 1.32% VDD, 1.51% VSS | S8 |
| Power, workload at TT | none | 73.4 mW, 59.1 mW of it the macros' assumed power | S8 |
| Coverage | 90% of lines and branches | 99.25% and 98.34% | S8 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the two survivors proved equivalent | S8, T5 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the final netlist | S8 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass | S8 |
| Structure and crossings | clean | pass, 72 unread capability bits listed with their reason | S8 |
| Routing | clean | 327 corner-spacing markers (89 M2, 236 M3, 1 M4, 1 M6) between ECO-routed and held wires, pending; R8 without the ECO passes | S8, D1 |
| DRC, LVS | clean | LVS passes; DRC: 27 M2.S.6 and 84 M3.S.6 in the sampled windows, pending | S8 |
| Antennas | clean | the kit has no antenna rules | S8 |
| Detailed route, time and memory | within one session | 1 h 5 min 21 s, 35.2 GB on 11 threads, no marker left (R8); 1 h 23 min 56 s, 35.4 GB, no marker left (R9) | R8, R9 |
| ECO route of the touched nets | within one session | three rounds in 1 h 7 min: 1,442, 97 and 23 nets routed, no router marker left; the router's check counts 306, 37 and 3 corner-spacing markers on them (E16); on R9 round 1 left 3 markers after three attempts and the stage stopped (E17) | E16, E17 |
| CI | about 20 minutes | 12 min 5 s alone (P20); 13 min 50 s on eight cores (P19) | P20, P19 |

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

- ``make signoff`` from a clean checkout has not passed the ECO stage
  (S9, E17). On route R9 the scratch route of round 1 left 5, 7 and 3
  markers in its three attempts, each at other places, where S8's route
  ended clean in its third attempt (E16). An attempt loop that keeps the
  clean routes of the last attempt and routes again only the nets at its
  markers is not yet written.
- Corner spacing on the ECO's routes: 327 markers in sign-off's routing
  check and 111 in its sampled DRC windows (S8). Each lies between a wire
  that the ECO routed and a wire that its scratch route held as special
  wiring, where the detailed router does not judge the rule (D1). R8
  without the ECO passes the routing check. Three ways missed: the scratch
  route itself (E13, E16), freeing the held nets around the markers (E14,
  stopped at a full route's pace) and routing the named nets again on the
  merged design (E15, 203 to 233 markers an attempt). The ECO stage counts
  these markers in its report. A route of the touched nets among routed
  neighbours, which the router judges, ran at a third of a full route's
  pace in E1 and was not tried again.
- Register clock skew is 64.0 ps at SS and 60.7 ps at FF on S8 against the
  project's 60 ps, the closest of six routed misses (F1 101.5 ps, F2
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

Known limits of the views of S8: the block is not signed off (corner
spacing and register skew above); the macros have a typical-only timing
view, so every time that passes a macro is an estimate; no chip-level run
has read the views. Build times of S8 on this machine (15 cores): route R8
1 h 39 min from synthesis, the ECO stage 1 h 7 min, sign-off 27 min at
-j 14, and the project's checks 20 min.
