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

![Routed layout, run F1](runs/layout_r3.png)

The picture shows the GDS of run F1, M4 to M7 only: M4 blue, M5 red, M6
green, M7 orange. The fill bus runs north-south through the corridor at 58%
of the width. The design is not signed off. The RTL is frozen at commit
c0d9863. The routed database comes from two passes of detailed routing,
which leave 3,843 markers in sign-off's routing check, and the whole sign-off run on it fails in
six checks. Each failing item is listed in signoff/pending, and the
run with that list (S2) ends SIGNOFF OPEN.

## Targets and results

The table gives each target of the requirements with the figure measured so
far and the run that produced it (runs/runs.rst). Runs P4 and C3 are the
flow of commit 14bc671, G2 and R3 of 02bcf59, F1 of 0d6bcf7, all on the RTL
of commit c0d9863. S1 is the whole sign-off run on F1. Run P7 is the CI
script in a clean clone of commit 0d6bcf7.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | -54.6 ps on 8 endpoints (func and bist); shift +5.247 ns | S1 |
| Hold, 10 ps uncertainty | met at every corner | -4.9 ps SS, -8.6 ps TT, -17.9 ps FF | S1 |
| Registers at ports near the mean clock | 62.5 ps | 50.2 ps at worst, every corner | S1 |
| Operations on TLB hits | 2 per cycle | 2.000 | S1, bench `test=workload` |
| Operation to address and fault | at most 5 cycles | 4 | S1 |
| Capability-load data to result | at most 5 cycles | 4 | S1 |
| BIST, start to done | at most 50,000 cycles | 7,559 | S1, bench `test=bist_reg` |
| BIST reaches every macro | 14 macros (TC_WAYS 2) | all pass; a stuck bit planted in one bitmap macro sets only its fail bit | S1, `test=bist_pin` |
| Starting utilization | 53% | 52.1% (buffers out, as the plan counts) | P4 |
| Outline | 3:2, east-west | core 273.35 x 181.98 um (1.502:1), die 277.43 x 186.28 um (51,680 um2) | S1 |
| Scan | at most 16 chains of 800 flops | 16 chains, longest 681, all flushed in simulation of the final netlist | F1 |
| Cells | about 50,000 | 65,644 synthesized, 71,454 routed (10,390.6 um2) | S1 |
| SLVT share | at most 35% of cells | 8.6% | F1 |
| Hold buffers (DR-12) | counted | 2,926 after the tree, 447 more at global route, none at a macro pin alone | C3, G2 |
| Signal layers | M1 to M7 | M1 to M7; M8 and M9 carry only power | S1 |
| Static IR drop | 2% per rail | 1.31% VDD, 1.51% VSS | S1 |
| Power, workload at TT | none | 72.3 mW, 59.1 mW of it the macros' assumed power | S1 |
| Coverage | 90% of lines and branches | 99.25% and 98.34% | S1 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | S1 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the final netlist | S1 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass | S1 |
| Structure and crossings | clean | pass, 72 unread capability bits listed with their reason | S1 |
| Routing, DRC, LVS | clean | 3,843 router markers; 154 DRC markers in 9 rules; 185 shorts | S1 |
| Antennas | clean | the kit has no antenna rules; check_antennas found none | R3 |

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
| `make cts`, `make grt`, `make route`, `make final` | Clock tree, global route, detailed route and the final database with its GDS. |
| `make early` | `signoff run --early` on the placed database. |
| `make ci` | What CI runs: `make test`, the flow through placement, `make early` and the floorplan check. |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and pin order in build/handoff. |
| `make signoff` | The whole sign-off run, then the project's checks (`make project-checks`). |
| `make check-floorplan`, `vt-mix`, `clock-check` | The project's checks of the floorplan and scan targets, the Vt mix, and clock skew and macro clock offsets per corner. |
| `make scan-flush`, `scan-flush-final`, `reset-x` | Scan shift through every chain of a gate-level netlist, and the four-state run in which no control output is unknown after reset. |
| `make timing-paths`, `make picture` | Worst setup and hold paths of each mode at each corner, and a picture of the routed GDS. |
| `make check-faults` | Each project check on a doctored database, which it must fail. |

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
routed database and its GDS; the hand-off views (`make handoff`); the whole
sign-off run in every mode at SS, TT and FF (run S1, runs/signoff.csv); the
project's checks of utilization, Vt mix, scan chains, clock skew, scan flush
and reset, each seen to fail on a doctored input.

Open, each with its figure in signoff/pending and its reason in
runs/runs.rst:

- Detailed routing stops after two passes (`DETAILED_ROUTE_END_ITERATION =
  1` in flow/config.mk). It takes 112 minutes on 11 threads and leaves 4,523
  markers by the router's count (3,843 in sign-off's routing check), most of
  them end-of-line keep-outs on M2, with 338 shorts. LVS
  finds 185 shorts and DRC 154 markers in 9 rules. The later passes, about
  90 minutes each, are not run.
- Setup misses by 54.6 ps at SS on 8 endpoints, and hold by up to 17.9 ps at
  FF on 39, after extraction. The setup miss is register skew: its launch
  flop hangs on a late leaf of the ungated tree and its capture flop behind
  an early clock gate.
- Register clock skew is 101.5 ps at SS and 81.3 ps at FF on the final
  database, against the clock check's 60 ps. flow/cts_branches.tcl (run K1)
  moves branch buffers and retaps clock-gate branches after the tree, which
  gives 57.4 and 45.0 ps with placement parasitics and 62.4 and 52.5 ps at
  global route. The routed database of run F1 predates it.
- The L2 TLB macros clock 13 to 16 ps before the registers' mean at SS,
  against the 50 ps that DR-12 plans.
- 43 register clock pins of the register port reach 104.4 ps of slew at TT
  against 60 ps, 15 data pins exceed the 0.32 ns slew limit at SS, and nine
  scan ports have no port buffer.
- Three mutants survive: the pipe's walker-fault refill stuck at 1 and the
  write-back buffer's input-valid term of its empty flag change no output
  by the reasoning in runs/runs.rst, and the tag-cache engine's sweep-lookup
  pick condition changes only the timing of `l1t_wb_ready` and
  `l2_fill_hold`. No test catches them.
- B-3 (a refill held off by a pinned victim) is fixed by reading only; no
  run shows the case.
- The flow's stage keys count the digest of flow/config.mk, so any edit of
  it reruns the flow from synthesis. A setting of a later stage that ORFS
  also lists for an earlier one (HOLD_SLACK_MARGIN for the floorplan) reruns
  from there too.
