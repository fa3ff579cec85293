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

![Routed layout, run S12](runs/layout_s12.png)

The picture shows the GDS of run S12, the release run, M4 to M7 only: M4
blue, M5 red, M6 green, M7 orange. The fill bus runs north-south through
the corridor at 58% of the width. The RTL is frozen at commit c0d9863.

Release 1.0 is built by run S12, ``make signoff RECORD=--record JOBS=14``
in a clean clone of commit cd12b4f with an empty build folder (3 h 28 min).
The design is not signed off. S12's verdict is SIGNOFF OPEN with 26 checks
passed and two open under signoff/pending: routing (145 corner-spacing
markers) and drc (13 M2.S.6 and 34 M3.S.6 in the sampled windows). Every
marker lies between a wire that the ECO routed and a wire that its scratch
route held as fixed metal (run D1). Slack passes in every mode and corner
(setup +11.8 ps at SS, hold +0.4 ps at SS and +4.2 ps at FF), and so do
electrical, clocks, LVS, IR drop (1.51%), power, equivalence and
gate-level simulation. Of the project's checks the clock check misses:
register skew 62.0 ps at SS against 60 ps, and two L2 TLB macros outside
their clock window (W7). Both are listed in signoff/pending.

## Targets and results

The table gives each target of the requirements with the figure measured
and the run that produced it (runs/runs.rst). S12 is the release run:
the flow of commit cd12b4f from a clean clone through sign-off and the
project's checks (runs/s12_signoff.txt, runs/s12_figures.txt,
runs/signoff.csv). Rows that name another run give a figure that S12 did
not measure again: P9 is a placement run, BF2 the bench with a stuck bit
in each macro, T5 the mutant proofs, D1 the diagnosis of the corner
spacing, and P20 and P22 CI runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | met: +11.8 ps (func and bist); shift met | S12 |
| Hold, 10 ps uncertainty | met at every corner | met: +0.4 ps SS, +7.0 ps TT, +4.2 ps FF | S12 |
| Registers at ports near the mean clock | 62.5 ps | 37.0 ps at worst | S12 |
| Register clock skew (project check) | 60 ps | 62.0 ps SS, 51.6 ps FF, pending (best routed: 60.6 and 60.1 ps on S11) | S12, `make clock-check` |
| Macro clock windows (DR-12, project check) | early macros 10 to 80 ps before the mean, bitmaps within 40 ps | missed by 2: `u_l2tlb.g_way[2]` 103.2 ps early at SS, `u_l2tlb.g_way[3]` 5.8 ps early at FF, pending (W7); the other early macros 17.9 to 58.7 ps early at SS, bitmaps -10.4 to +8.4 ps | S12, `make clock-check` |
| Clock-pin slew | 60 ps | 29.3 ps at worst (clocks passes) | S12 |
| Data slew | 0.32 ns | met at SS, TT and FF (electrical passes) | S12 |
| Operations on TLB hits | 2 per cycle | 2.000 | S12, bench `test=workload` |
| Operation to address and fault | at most 5 cycles | 4 | S12 |
| Capability-load data to result | at most 5 cycles | 4 | S12 |
| BIST, start to done | at most 50,000 cycles | 7,559 | S12, bench `test=bist_reg` |
| BIST reaches every macro | 14 macros (TC_WAYS 2) | a stuck bit in each macro sets only its fail bit; both starts pass on the netlist of S12 (7,469 cycles) | BF2, BG5 |
| Starting utilization | 53% | 52.1% at the start of placement by the floorplan check (passes); 53.5% with buffers out, as the plan counts (P9) | S12, P9 |
| Outline | 3:2, east-west | core 273.35 x 181.98 um (1.502:1), die 277.43 x 186.28 um (51,680 um2, goal at most 52,200) | S12 |
| Scan | at most 16 chains of 800 flops | 16 chains, longest 681; all 16 flush through S12's netlist | S12, `make scan-flush-final` |
| Cells | about 50,000 | 72,731 placed in the final database | S12 |
| SLVT share | at most 35% of cells | 8.5% | S12, `make vt-mix` |
| Hold cells | counted | 883 after the tree and 373 after global route (R10: 2,960 and 817) | S12 |
| Signal layers | M1 to M7 | M1 to M7; M8 and M9 carry only power | S12 |
| Static IR drop | 2% per rail | 1.32% VDD, 1.51% VSS | S12 |
| Power, workload at TT | none | 73.5 mW, 59.1 mW of it the macros' assumed power | S12 |
| Coverage | 90% of lines and branches | 99.25% and 98.34% | S12 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the two survivors proved equivalent | S12, T5 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the final netlist | S12 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass | S12 |
| Structure and crossings | clean | pass | S12 |
| Routing | clean | 145 corner-spacing markers (42 M2, 102 M3, 1 M4) between ECO-routed and held wires, pending; R8 without the ECO passes | S12, D1 |
| DRC, LVS | clean | LVS passes; DRC: 13 M2.S.6 and 34 M3.S.6 in the sampled windows, pending | S12 |
| Antennas | clean | the kit has no antenna rules | S12 |
| Detailed route, time and memory | within one session | 1 h 18 min 43 s, 34.9 GB on 14 threads, no marker left (R11) | S12 |
| ECO route of the touched nets | within one session | three rounds in 36 min 46 s, no router marker left in any attempt (E23) | S12 |
| Whole run from a clean checkout | outside CI | 3 h 28 min | S12 |
| CI | about 20 minutes | 12 min 5 s alone (P20); 14 min 30 s on four cores beside an ECO stage (P22, commit cd12b4f) | P20, P22 |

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
  the clock windows of two L2 TLB macros miss, as the next section gives.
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
34.9 GB on 14 threads, the ECO stage 37 min, the final stage and the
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

Closed: full-size RTL of every unit, frozen at commit c0d9863; the twelve-run
bench with the reference model's vectors; coverage and mutants in CI; two
Murphi models; constraints for the func, bist and shift modes; the flow from
a clean checkout to a fully routed database with no router marker (R8 to
R11) and its GDS; the ECO stage that repairs setup, hold and slew on the
extracted route in three rounds; the whole sign-off run in every mode at
SS, TT and FF with setup and hold met (S8, S11, S12); LVS clean; IR drop,
power, equivalence, gate-level simulation and crossings pass; the project's
checks of utilization, floorplan, Vt mix, scan chains, scan flush and
reset, each seen to fail on a doctored input; BIST with a stuck bit in each
of the 14 macros (BF2) and from both starts on the final netlist (BG5); the
hand-off views and their checks; CI with the test and the flow side by
side (P20, P22).

Open, each with its figure and its cause in runs/runs.rst. signoff/pending
lists the first three.

- Corner spacing on the ECO's routes: 145 markers in sign-off's routing
  check and 47 in its sampled DRC windows (S12; S11: 197 and 74; S8: 327
  and 111). Each lies between a wire that the ECO routed and a wire that
  its scratch route held as special wiring, where the detailed router does
  not judge the rule (D1). R8 without the ECO passes the routing check.
  Three ways missed: the scratch route itself (E13, E16), freeing the held
  nets around the markers (E14, stopped at a full route's pace) and routing
  the named nets again on the merged design (E15, 203 to 233 markers an
  attempt). A route of the touched nets among routed neighbours, which the
  router judges, ran at a third of a full route's pace in E1 and was not
  tried again.
- Register clock skew is 62.0 ps at SS on S12 (51.6 ps at FF) against the
  project's 60 ps. The best routed figure is S11's 60.6 ps at SS and
  60.1 ps at FF; earlier routed misses are F1 101.5 ps, F2 98.3 ps, F3
  78.4 ps, R6 82.8 ps, S8 64.0 ps, R9 84.9 ps and S10 60.8 ps at SS. Three
  changes were made to the tree at the causes traced (K1, DR-12, K5). On
  S10 the late end is a gated family behind a delay buffer of the gated
  tree whose net reaches 15 inputs over 70.6 x 64.5 um, where K5's span
  limit does not apply (W6). Sign-off's own clock checks pass.
- Macro clock windows: on S12 ``u_l2tlb.g_way[2]`` is clocked 103.2 ps
  before the registers' mean at SS (window 10 to 80 ps) and
  ``u_l2tlb.g_way[3]`` 5.8 ps before it at FF. The SRAM tap step found no
  near tap in the window and had no delay of its own to add (W7). Every
  macro was in its window on S8, S10 and S11. After release 1.0 the step
  delays a macro still early after its rounds; on S12's placement this
  brings ``g_way[2]`` from 105.4 to 56.6 ps early on placement parasitics
  (K6). It has not been routed, and it does nothing for a late macro such
  as ``g_way[3]``.
- The flow does not repeat exactly. Synthesis writes the assignment buffers
  of the span decoders in an order that changes from run to run, with the
  same cells and connections (W4, seen again in S12), so R7 to R11 all
  differ. The clean-checkout runs S10 and S12 therefore reached different
  databases from one flow.
- The ECO session loses the wires of a few untouched nets in a round
  (five ``l1t_wb_line`` port nets in round 1 of S12), which are routed again
  with the touched nets. Which repair step marks them changed was not
  traced (W3).
- Mutants 18 and 100 survive in sign-off's mutants check, which does not
  read proofs. `make mutant-proofs` proves both equivalent to the RTL,
  the proof of 18 under the pipe's asserted rule that a DTLB flush comes
  only while the pipe is idle (runs/bench_closure.rst, run T5).
