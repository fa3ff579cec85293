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

![Layout after global route, run G1](runs/layout_g1.png)

The picture shows run G1: macros in blue, logic in green, flops in orange,
clock gates in purple. The design is not signed off. The RTL is frozen at
commit c0d9863. The flow has reached global routing with no overflow, and
detailed routing, the GDS and the whole sign-off run are the next work.

## Targets and results

The table gives each target of the requirements with the figure measured so
far and the run that produced it (runs/runs.rst). Runs P4, C3 and G1 are the
flow of commit 14bc671 on the RTL of commit c0d9863. Run P5 is the CI script
in a clean clone of commit 613b011.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | +62.7 ps at placement, +2.0 ps at global route (flow's estimate) | P4, G1 |
| Hold at FF, 10 ps uncertainty | met | +5.0 ps at global route (flow's estimate, 5 ps margin) | G1 |
| Operations on TLB hits | 2 per cycle | 2.000 | P5, bench `test=workload` |
| Operation to address and fault | at most 5 cycles | 4 | P5 |
| Capability-load data to result | at most 5 cycles | 4 | P5 |
| BIST, start to done | at most 50,000 cycles | 7,559 | P5, bench `test=bist_reg` |
| BIST reaches every macro | 14 macros (TC_WAYS 2) | all pass; a stuck bit planted in one bitmap macro sets only its fail bit | P5, `test=bist_pin` |
| Starting utilization | 53% | 52.1% (buffers out, as the plan counts) | P4 |
| Outline | 3:2, east-west | core 273.35 x 181.98 um (1.502:1), die 277.43 x 186.28 um | P4 |
| Scan | at most 16 chains of 800 flops | 16 chains, longest 681, all flushed in simulation | P4, P3 netlist |
| Cells | about 50,000 | 65,969 placed, 71,506 after the tree and global route | P4, G1 |
| SLVT share | at most 35% of cells | 8.6% | G1 |
| Hold buffers (DR-12) | counted | 2,926 after the tree, 477 more at global route, none at a macro pin alone | C3, G1 |
| Signal layers | M1 to M7 | global route on M2 to M7 | G1 |
| Coverage | 90% of lines and branches | 99.25% and 98.34% | P5 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | P5 |
| Netlist against RTL and synthesis | proved equal | equiv and rtl pass on the globally routed netlist | L1 |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 pass | L1 |
| Structure and crossings | clean | pass, 72 unread capability bits listed with their reason | L1 |
| Static IR drop | 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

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
Murphi models; constraints for the func, bist and shift modes; placement,
clock tree and global route with positive setup and hold slack by the flow's
estimate; the project's checks of utilization, Vt mix, scan chains, clock
skew, scan flush and reset, each seen to fail on a doctored input.

Open, each with its reason in doc/design_review.rst or runs/runs.rst:

- Detailed routing, the GDS, the hand-off views and the whole sign-off run
  are not done. The first detailed route (run R1) left 34,158 violations
  after its first pass (66 minutes on 8 threads) and 6,048 after its second
  (85 minutes), and was stopped in its third. Most markers lie on M2 and
  M3, which global route filled most.
- Register clock skew is 138.3 ps at the slow corner and 114.4 ps at the
  fast one (global-route parasitics, run G1), against the clock check's
  60 ps. The latest registers, pipe 0's front end with the `l1a0` output
  flops, hang on leaves fed from a branch buffer 100 to 120 um away in the
  DTLB column.
- The early SRAM clocks (DR-12) reach 14 to 58 ps before the registers' mean
  at the slow corner and 7 to 40 ps at the fast one, against 50 ps. The L2
  TLB ways, whose nearby tree nets arrive late, miss most.
- Three mutants survive: the pipe's walker-fault refill stuck at 1 and the
  write-back buffer's input-valid term of its empty flag change no output
  by the reasoning in runs/runs.rst, and the tag-cache engine's sweep-lookup
  pick condition changes only the timing of `l1t_wb_ready` and
  `l2_fill_hold`. No test catches them.
- B-3 (a refill held off by a pinned victim) is fixed by reading only; no
  run shows the case.
- The flow's stage keys once saw changed inputs after a `git pull` that
  touched no flow input, and synthesized again. It has not recurred, and
  the cause is not found. The keys count every setting that ORFS gives a
  stage, so a setting of a later stage that ORFS also lists for an earlier
  one (HOLD_SLACK_MARGIN for the floorplan) reruns from there.
