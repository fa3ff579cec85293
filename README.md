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

![Routed layout, run F3](runs/layout_r5.png)

The picture shows the GDS of run F3, M4 to M7 only: M4 blue, M5 red, M6
green, M7 orange. The fill bus runs north-south through the corridor at 58%
of the width. The design is not signed off. The RTL is frozen at commit
c0d9863.

The latest whole runs are R8 and S7a: the flow from synthesis of commit
d1ff65e to a detailed route with no marker (R8, 1 h 39 min), then
``make signoff`` with the ECO stage of commit 126e745 (S7a). S7a's verdict
is SIGNOFF FAIL with 25 checks passed: slack passes in every mode and
corner (setup +26.4 ps at SS, hold +5.0 ps at FF), and so do electrical,
clocks, IR drop (1.51%), power, equivalence and gate-level simulation.
Routing, drc and lvs fail because the ECO stage ran ``extract_parasitics``
before it wrote its databases, which strips every router patch (20,909 M2
minimum-area and 22,099 V1 enclosure markers). Commit e05ec91 extracts
in a session that writes no database; run S7 is that fix on R8
(runs/runs.rst, W1, E12, S7a and S7).

## Targets and results

The table gives each target of the requirements with the figure measured so
far and the run that produced it (runs/runs.rst). Runs C6, G3 and R4 are the
flow of commit df227f1 on the RTL of commit c0d9863, and F2 is R4's
database taken to the final stage without the ECO. S3 is the whole
sign-off run on F2 (runs/s3_signoff.txt, runs/s3_figures.txt,
runs/signoff.csv). Runs C7, G5 and R5 are the flow of commit 89a5e9f on
the same RTL, and F3 is R5's database taken to the final stage without the
ECO; E3 is the flow's own timing of R5's extracted route. CI run P9 is the
CI script in a clean clone of commit 20cd90a.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | -21.5 ps on 7 endpoints (func and bist); shift met. On F3: -4.9 ps on 1 endpoint; after one ECO round +9.3 ps (flow's extraction) | S3; S4; E5 |
| Hold, 10 ps uncertainty | met at every corner | -16.4 ps SS, -11.6 ps TT, -10.5 ps FF. On F3: -31.7 ps SS, -19.4 ps TT, -19.5 ps FF, on port inputs; after one ECO round -2.3 ps at SS (flow's extraction) | S3; S4; E5 |
| Registers at ports near the mean clock | 62.5 ps | 53.5 ps at worst, every corner | S3 |
| Register clock skew (project check) | 60 ps | 82.8 ps SS, 61.5 ps FF (F3: 78.4 and 71.5 ps; F2: 98.3 and 80.0 ps); on placement parasitics 66.0 and 50.2 ps | R6, F3, C8, `make clock-check` |
| Clock-pin slew at TT | 60 ps | 71.6 ps on 20 pins | S3 |
| Data slew | 0.32 ns | 163 pins over at SS, worst 0.433 ns. On F3: 2 pins at SS, worst 0.327 ns; none at TT and FF; after one ECO round still 2 at SS | S3; S4; E5 |
| Operations on TLB hits | 2 per cycle | 2.000 | S3, bench `test=workload` |
| Operation to address and fault | at most 5 cycles | 4 | S3 |
| Capability-load data to result | at most 5 cycles | 4 | S3 |
| BIST, start to done | at most 50,000 cycles | 7,559 | S3, bench `test=bist_reg` |
| BIST reaches every macro | 14 macros (TC_WAYS 2) | a stuck bit in each macro sets only its fail bit; both starts pass on the netlist of F2 | BF1, BG2 |
| Starting utilization | 53% | 53.5% at placement (buffers out, as the plan counts) | P9 |
| Outline | 3:2, east-west | core 273.35 x 181.98 um (1.502:1), die 277.43 x 186.28 um (51,680 um2, goal at most 52,200) | S3 |
| Scan | at most 16 chains of 800 flops | 16 chains, longest 681; all 16 flush through F3's netlist | C7, F3 |
| Cells | about 50,000 | 65,644 synthesized, 73,423 routed | F3 |
| SLVT share | at most 35% of cells | 8.4% | F3, `make vt-mix` |
| Early macro clocks (DR-12) | macro inputs meet hold with hold cells at no more than 1% of them; early macros 10 to 80 ps before the mean, bitmaps within 40 ps | met: 17.9 to 55.4 ps early, bitmaps -32.3 to +21.7 ps; inputs keep 52.0 ps of setup (SS) and 4.7 ps of hold (FF); 3 hold cells at 2,372 macro inputs | F3, `make clock-check`, `make macro-inputs` |
| Hold cells | counted | 2,850 after the tree and 3,474 after global route (R5: 3,189 and 3,678) | C8, G6 |
| Signal layers | M1 to M7 | M1 to M7; M8 and M9 carry only power | S3 |
| Static IR drop | 2% per rail | 1.51% at worst | S3 |
| Power, workload at TT | none | 72.8 mW, 59.1 mW of it the macros' assumed power | S3 |
| Coverage | 90% of lines and branches | 99.25% and 98.34% | S3 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the two survivors proved equivalent | S3, T5 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the final netlist | S3 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass | S3 |
| Structure and crossings | clean | pass, 72 unread capability bits listed with their reason | S3 |
| Routing | clean | 2 M4 spacing markers (S3); the router ends with none on R5 and R6, and sign-off's routing check has run on neither | S3, R5, R6 |
| DRC, LVS | clean | pass | S3 |
| Antennas | clean | the kit has no antenna rules | S3 |
| Detailed route, time and memory | within one session | 2 h 49 min, 35.2 GB on 11 threads, no marker left (R5); 2 h 55 min with 28 min held, 34.9 GB, no marker left (R6) | R5, R6 |
| ECO route of the touched nets | within one session | 8 min 2 s and 10.8 GB for 76 nets, no marker left (E5); 20 min 50 s and 21.3 GB for 358 nets (E6) | E5, E6 |
| CI | about 20 minutes | 24 min 29 s (P9); 31 min 30 s beside other runs (P12) | P9, P12 |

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
| `make cts`, `grt`, `route`, `eco`, `final` | Clock tree, global route, detailed route, the ECO stage on the routed database, and the final database with its GDS. The ECO stage repairs what misses on the extracted route, in up to three rounds, and routes only the touched nets, on a scratch copy that holds every other net as fixed metal; their wires are then copied into the repaired database, so no other net leaves it. |
| `make ci-flow`, `early`, `floorcheck` | What CI runs beside the test: the flow through global placement, `signoff run --early` and the floorplan check on that database. |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF, SDC and pin order in build/handoff. |
| `make pin-table`, `clock-insertion` | The committed pin table (doc/pin_order.csv) and the clock insertion delay at each corner, from the final database. |
| `make signoff` | The whole sign-off run, then the project's checks (`make project-checks`). |
| `make check-floorplan`, `vt-mix`, `clock-check` | The project's checks of the floorplan and scan targets, the Vt mix, and clock skew and macro clock offsets per corner. |
| `make scan-flush`, `scan-flush-final`, `reset-x` | Scan shift through every chain of a gate-level netlist, and the four-state run in which no control output is unknown after reset. |
| `make mutant-proofs` | Unbounded equivalence proofs of the surviving mutants against the RTL, each with a control mutant that must fail. |
| `make bist-faults`, `bist-gate` | BIST with a stuck bit planted in each macro in turn, and BIST from both starts on the final netlist. |
| `make timing-paths`, `make macro-inputs`, `make picture` | Worst setup and hold paths of each mode at each corner; clock offset, setup and hold slack and hold cells at each SRAM's inputs at SS and FF; a picture of the routed GDS. |
| `make check-faults` | Each project check on a doctored database, which it must fail. |
| `make eco-faults` | The ECO merge on small cases of ASAP7 cells (tests/cases/eco): it must take the routed nets' wires, patches and generated vias, keep a held net's wire, and stop on a missing or unrouted net. |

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
fully routed database with no router marker and its GDS (runs R5 and F3);
the scan flush of every chain through F3's netlist; the whole sign-off run
in every mode at SS, TT and FF (run S3); DRC and LVS clean; IR drop,
power, equivalence, gate-level simulation and crossings pass; the
project's checks of utilization, Vt mix, scan chains, clock skew, scan
flush and reset, each seen to fail on a doctored input; CI with the test
and the flow side by side (run P9, 24 min 29 s; P13 with the ECO merge
cases, 38 min 15 s on four cores beside a route).

Open, each with its figure and its cause in runs/runs.rst. The pending
list holds the project's clock check alone: the sign-off misses below
were measured on F3, a route without the ECO rounds, and no sign-off run
has yet measured the current flow with its ECO stage.

- Sign-off on the new route: run S4 on F3 ended with the working
  session after 17 checks (lvs, equiv, structure, crossings, grid,
  placement, power, ir, bench and coverage passed; electrical and slack
  open), before routing, drc and clocks. S3 on F2 is the last verdict:
  SIGNOFF FAIL.
- Routing: S3 found 2 M4 spacing markers where the tag cache's way 1
  macros abutted way 0's. The ways now stand 2.016 um apart, reviewed
  with the leaf steps (design review, GR-1 to GR-4), and routes R5 and
  R6 end with no router marker (2 h 49 min, and 2 h 55 min with 28 min
  held). Their first two passes still take about two hours, most of
  their markers M2 end-of-line keep-outs. Sign-off's routing check has
  run on neither.
- Timing: on F3 sign-off reads setup -4.9 ps on one endpoint, hold
  -31.7 ps at SS and -19.5 ps at FF on port inputs (scan inputs to the
  first flop of their chain, ``l1t_wb_line``, ``reg_wdata``), and two
  pins over the slew limit (run S4). The ECO stage now routes only the
  touched nets, on a scratch copy that holds the rest as fixed metal
  (runs E4 and E5: 8 min 2 s for 76 nets, no marker left). One round met
  setup (+9.3 ps) but left hold at -2.3 ps and two slew pins (E5); the
  stage now repairs in rounds with margins, with the flow's dont-use
  list, makes its own guides, keeps the supply rules, and frees the
  neighbours' wires over changed cells (E6 to E9). On R6 the routed block
  reads setup +29.1 ps, hold -10.6 ps and 3 slew violations before the
  ECO. Its first ECO round routed 603 nets to one marker that the held
  metal keeps (E10); the stage must still free the nets that the
  remaining markers name. No ECO result has been through sign-off yet.
- Register clock skew is 82.8 ps at SS and 61.5 ps at FF on route R6
  against the project's 60 ps, the fourth routed miss (F1 101.5 ps, F2
  98.3 ps, F3 78.4 ps at SS). The tree without the gate chain (commit
  55bbb14) took the skew at FF from 71.5 to 61.5 ps. At SS the late end
  is 11 gated families of the tag cache behind two of the tree builder's
  delay buffers, 46 to 70 um from an earlier tap, so the branch rounds
  find no tap for them (run C8).
- DR-12 is closed on F3 under the revised acceptance (specification,
  Clock): the early macros clock 17.9 to 55.4 ps before the mean, and
  their inputs keep 52.0 ps of setup at SS and 4.7 ps of hold at FF with
  3 hold cells at the 2,372 macro inputs.
- Mutants 18 and 100 survive in sign-off's mutants check, which does not
  read proofs. `make mutant-proofs` proves both equivalent to the RTL,
  the proof of 18 under the pipe's asserted rule that a DTLB flush comes
  only while the pipe is idle (runs/bench_closure.rst, run T5).
- The hand-off views of F2 (run H2) pass their own checks, but rest on a
  database that `make final` does not build (no ECO stage), and the
  block is not signed off. No release has been made. The views have not
  been built from F3.
