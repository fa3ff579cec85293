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

![Routed layout, run S7](runs/layout_s7.png)

The picture shows the GDS of run S7, M4 to M7 only: M4 blue, M5 red, M6
green, M7 orange. The fill bus runs north-south through the corridor at 58%
of the width. The RTL is frozen at commit c0d9863.

The design is not signed off. The latest whole run is S7: the flow from
synthesis of commit d1ff65e to a detailed route with no marker (R8,
1 h 39 min, detailed route 1 h 5 min at 35.2 GB on 11 threads), then
``make signoff RECORD=--record`` with the ECO stage of commit e05ec91
(ECO 1 h 9 min, sign-off 27 min). Its verdict is SIGNOFF FAIL with 26
checks passed and two failed: routing (327 corner-spacing markers, 89 on
M2 and 236 on M3) and drc (27 M2.S.6 and 84 M3.S.6 corner spacings in
the sampled windows). Slack passes in every mode and corner (setup
+27.7 ps at SS, hold +5.0 ps at FF), and so do electrical, clocks, lvs,
IR drop (1.51%), power, equivalence and gate-level simulation. The two
failing items stand in signoff/pending. The project's checks did not run
in S7, since ``make signoff`` stops at the verdict (runs/runs.rst, R8,
W1, E12, S7a, E13 and S7).

## Targets and results

The table gives each target of the requirements with the figure measured so
far and the run that produced it (runs/runs.rst). Runs C6, G3 and R4 are the
flow of commit df227f1 on the RTL of commit c0d9863, and F2 is R4's
database taken to the final stage without the ECO. S3 is the whole
sign-off run on F2 (runs/s3_signoff.txt, runs/s3_figures.txt,
runs/signoff.csv). Runs C7, G5 and R5 are the flow of commit 89a5e9f on
the same RTL, and F3 is R5's database taken to the final stage without the
ECO; E3 is the flow's own timing of R5's extracted route. R8 is the flow
of commit d1ff65e from a clean clone to the route, E13 its ECO stage of
commit e05ec91, and S7 the sign-off run on that database
(runs/s7_signoff.txt, runs/s7_figures.txt, runs/signoff.csv). CI run P14
is the CI script in a clean clone of commit e138007.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | met: +27.7 ps (func and bist); shift met | S7 |
| Hold, 10 ps uncertainty | met at every corner | met: +12.0 ps SS, +7.9 ps TT, +5.0 ps FF | S7 |
| Registers at ports near the mean clock | 62.5 ps | 40.2 ps at worst | S7 |
| Register clock skew (project check) | 60 ps | 82.8 ps SS, 61.5 ps FF (F3: 78.4 and 71.5 ps; F2: 98.3 and 80.0 ps); on placement parasitics 66.0 and 50.2 ps | R6, F3, C8, `make clock-check` |
| Clock-pin slew at TT | 60 ps | 71.6 ps on 20 pins | S3 |
| Data slew | 0.32 ns | met at SS, TT and FF (electrical passes) | S7 |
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
| Static IR drop | 2% per rail | 1.51% at worst | S7 |
| Power, workload at TT | none | 73.4 mW, 59.1 mW of it the macros' assumed power | S7 |
| Coverage | 90% of lines and branches | 99.25% and 98.34% | S3 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the two survivors proved equivalent | S3, T5 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the final netlist | S3 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass | S3 |
| Structure and crossings | clean | pass, 72 unread capability bits listed with their reason | S3 |
| Routing | clean | 327 corner-spacing markers (89 M2, 236 M3, 1 M4, 1 M6), pending; the router ends with none on R8 | S7, R8 |
| DRC, LVS | clean | LVS passes; DRC: 27 M2.S.6 and 84 M3.S.6 in the sampled windows, pending | S7 |
| Antennas | clean | the kit has no antenna rules | S3 |
| Detailed route, time and memory | within one session | 1 h 5 min 21 s, 35.2 GB on 11 threads, no marker left (R8) | R8 |
| ECO route of the touched nets | within one session | three rounds in 1 h 9 min: 1,442, 97 and 23 nets routed, no marker left | E13 |
| CI | about 20 minutes | 12 min 9 s | P14 |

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
fully routed database with no router marker and its GDS (runs R5 and F3);
the scan flush of every chain through F3's netlist; the whole sign-off run
in every mode at SS, TT and FF with setup and hold met (run S7); LVS
clean (S7); IR drop, power, equivalence, gate-level simulation and
crossings pass; the
project's checks of utilization, Vt mix, scan chains, clock skew, scan
flush and reset, each seen to fail on a doctored input; CI with the test
and the flow side by side (run P14, 12 min 9 s).

Open, each with its figure and its cause in runs/runs.rst. The pending
list holds the project's clock check and the two corner-spacing items of
S7.

- Routing and DRC on S7: 327 corner-spacing markers in the routing check
  and 111 in the sampled DRC windows, on nets all over the block. The
  detailed router does not judge the rule. They are not yet traced to
  route R8 or to the ECO's scratch routes.
- The ECO session loses the wire of one untouched net in each round
  (``l1t_wb_valid`` in rounds 2 and 3 of E13), which is routed again
  with the touched nets. The cause is not traced.
- Two clean clones of the same flow gave different routes (R7 and R8:
  23,846 and 24,114 markers after the first pass), so the flow does not
  repeat exactly.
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
- `make handoff` built the views from S7's database inside its
  `make signoff`, and their own pin, obstruction and macro-reference
  checks passed, but the block is not signed off and no release has been
  made. The integration notes and the BIST and scan plan still carry
  figures of runs F2, S1 and S3.
