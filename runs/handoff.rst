=================================
Stallion-DMMU Hand-off Record H1
=================================

.. sectnum::

Run
===

Run H1 is ``make handoff`` on a copy of the final database of run F1
(6_final.odb, 6_final.spef and 6_final.gds), taken while a rerun of the flow
was replacing the flow's own results. The rules read the database from
``HANDOFF_ODB``, ``HANDOFF_SPEF`` and ``HANDOFF_GDS``, so the copy stood in
for the final database and the flow was not run. The corner sessions ran
two at a time, on one thread each::

    make -j2 handoff HANDOFF_ODB=F1/6_final.odb HANDOFF_SPEF=F1/6_final.spef \
        HANDOFF_GDS=F1/6_final.gds HANDOFF=DIR NUM_CORES=1
    make -j3 clock-insertion HANDOFF_ODB=F1/6_final.odb HANDOFF_SPEF=F1/6_final.spef \
        HANDOFF=DIR NUM_CORES=1
    make pin-table HANDOFF_ODB=F1/6_final.odb HANDOFF_RUN=F1

The hand-off took 5 min 33 s of wall time, with at most 1.85 GB in one
session. The last command wrote doc/pin_order.csv. The copy's synthesized netlist
and database (1_2_yosys.v, 1_synth.odb) were written at 06:56 by the rerun,
after run F1, so they are not F1's and no view was made from them.

Views
=====

The views of run H1 and their sizes are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - View
     - Bytes
     - Source
   * - ``dmmu.gds``
     - 119,057,666
     - Copy of the flow's GDS
   * - ``dmmu.lef``
     - 479,885
     - write_abstract_lef -bloat_occupied_layers
   * - ``dmmu.v``
     - 9,729,606
     - write_verilog without physical-only cells
   * - ``dmmu_pg.v``
     - 20,311,360
     - write_verilog -include_pwr_gnd
   * - ``dmmu_ss.lib``
     - 2,489,455
     - write_timing_model, SS session
   * - ``dmmu_tt.lib``
     - 2,486,061
     - write_timing_model, TT session
   * - ``dmmu_ff.lib``
     - 2,484,260
     - write_timing_model, FF session
   * - ``dmmu.spef``
     - 143,469,371
     - Copy of the flow's extraction
   * - ``constraints/``
     - 5,383
     - The three mode SDCs and dmmu_common.tcl
   * - ``pin_order.csv``
     - 127,567
     - Copy of doc/pin_order.csv

``dmmu.v`` is byte for byte the flow's 6_final.v. The kit has one set of
extraction rules (sign-off notes the same), so one SPEF serves every
corner. The TT session reads the kit's TT libraries (TC_NLDM_LIB_FILES) and
the SRAMs' one view, which the SS and FF sessions read too.

Checks
======

Each timing model holds 1,560 setup and 1,560 hold arcs and 1,456
clock-to-output arcs. The 75 inputs without an arc are the 72 capability
bits that no check reads, ``clk``, and ``test_mode`` and ``scan_en``, which
the functional constraints hold at 0. No port path passes through a macro::

    handoff: 0 of 4223 endpoints of input paths and 0 of 1376 startpoints of output paths are macro pins
    handoff: .../dmmu_ss.lib with 1560 setup_rising, 1560 hold_rising, 1456 rising_edge arcs

The LEF abstract read back against the database (scripts/check_abstract.tcl)::

    PASS pins                 3091 signal and 2 supply ports written; missing , moved
    PASS power pin            VDD, 25 shapes on M9 (top supply layer M9)
    PASS ground pin           VSS, 26 shapes on M9 (top supply layer M9)
    PASS obstruction          M1 ... M9 (one line each)
         obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP

The GDS against the netlist (scripts/check_gds_macros.py)::

    PASS fakeram7_64x256: 6 placed in dmmu, 6 in the netlist, cell empty, a reference by name
    PASS fakeram_256x128: 4 placed in dmmu, 4 in the netlist, cell empty, a reference by name
    PASS fakeram_256x64: 2 placed in dmmu, 2 in the netlist, cell empty, a reference by name
    PASS fakeram7_256x34: 2 placed in dmmu, 2 in the netlist, cell empty, a reference by name

The pin table of the database equalled doc/pin_order.csv, and every view
was present and not empty.

Each check was run once on a bad input, and each failed, as the next table
shows.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Check
     - Bad input
     - Result
   * - LEF abstract
     - Copy of dmmu.lef with the M5 obstruction removed and
       ``agu0_addr[0]`` moved 0.1 um
     - ``FAIL pins ... moved {agu0_addr[0]}``, ``FAIL obstruction M5``,
       CHECK FAIL, exit 1
   * - LEF abstract, supplies
     - Copy of dmmu.lef with the VDD pin on M8
     - ``FAIL power pin VDD, 25 shapes on M8 (top supply layer M9)``, exit 1
   * - GDS macros
     - design.json naming a fifth macro, and a netlist with one
       fakeram_256x64 removed
     - ``FAIL fakeram_256x64: 2 placed in dmmu, 1 in the netlist``,
       ``FAIL fakeram7_256x32: no cell in the GDS``, exit 1
   * - Timing model arcs
     - Constraints with a virtual clock only (``make handoff-ff
       HANDOFF_SDC=...``)
     - ``dmmu_ff.lib has no setup_rising arc``, make stops
   * - Fill bus in the pin table
     - Database copy with ``fbo_data[5]`` moved one M5 track east
     - ``fbo_data[5] at 144.156 um on M5, fbi_data[5] at 144.108 um on M5``,
       exit 1
   * - Committed pin table
     - doc/pin_order.csv with ``fbo_valid`` moved 0.048 um
     - ``is not the pin table of ... 6_final.odb``, make stops
   * - Missing or empty view
     - An empty dmmu_tt.lib, the corner sessions skipped (``make -o``)
     - ``handoff: dmmu_tt.lib is missing or empty``, make stops

The run with the virtual clock also showed the macro count at work: with
``test_mode`` and ``scan_en`` free, 14 macro pins end a path from an
input.

Pin table
=========

``make pin-table`` wrote the 3,091 ports of the F1 database to
doc/pin_order.csv. Every ``fbo`` bit stands over its ``fbi`` bit at the same
x and on the same layer. The tool's summary line::

    Every fbo bit stands exactly over its fbi bit, on the same layer. The 577 bits lie
    from x = 143.760 to 175.376 um, 289 on M5 at a pitch of 0.096 um or more (mean
    0.108 um) and 288 on M7 at a pitch of 0.064 um or more (mean 0.110 um).

Each layer's pins follow the agreed order, but the two layers of an edge
interleave by position. At the boundary of ``cld0`` and ``l1a1`` the pins
of the two interfaces mix over 1.556 um, and at ``ptw`` and ``l2`` over
1.012 um.

Input driving cell
==================

The earlier hand-off of run F1 (07:20, slow and fast corners) wrote its
models after ``set_drive 0`` on every input, meant to remove the
constraints' BUFx4 driving cell. A probe session on the F1 copy at SS showed
that ``set_drive`` does not override a driving cell: one register's late
clock arrival was 374.06 ps with the driving cell, 374.06 ps after
``set_drive 0``, and 341.06 ps with the driving cell never set. Over all
registers the cell adds 29.8 ps to the mean arrival at SS, 17.1 ps at TT
and 11.2 ps at FF. The models therefore counted it into every arc.
flow/handoff.tcl now keeps ``set_driving_cell`` out of the session while
it reads the constraints. The next table compares the SS model of the
earlier hand-off with that of run H1, arc by arc, on the first entry of
each table (ps).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - Median change
     - Lowest change
     - Highest change
   * - Clock to output (1,456)
     - -30.2
     - -31.4
     - -30.2
   * - Hold (1,560)
     - -23.2
     - -27.3
     - +14.9
   * - Setup (1,560)
     - +21.4
     - -16.2
     - +26.0

Without the cell, every output leaves 30 ps earlier, so the earlier models
gave the chip's receiving registers 30 ps of hold that they do not have.
An input needs 21 ps more setup and 23 ps less hold than the earlier models
said.

Clock insertion
===============

``make clock-insertion`` times each corner in a session of its own from the
extracted parasitics (scripts/clock_insertion.tcl). The lines of the SS
session follow, and the Stallion-DMMU Integration Notes give every corner::

    insertion ss ideal edge at clk: registers  10884 pins  midway min 278.7 mean 328.6 max 380.2 ps
    insertion ss ideal edge at clk: SRAM macros   14 pins  midway min 268.5 mean 300.9 max 346.5 ps
    insertion ss constraints' driving cell: registers  10884 pins  midway min 308.3 mean 358.4 max 409.8 ps

With the driving cell, the register means (358.4, 274.7 and 228.4 ps at SS,
TT and FF) equal sign-off's clock arrival of run S1, and the SS spread
equals the clock check's 308.3 to 409.8 ps.

Failures on the way
===================

The first sessions stopped because OpenROAD has no ``all_fanout``
(``get_fanout`` took its place), and because ``return`` is refused outside
a procedure, since OpenROAD reads a script one command at a time. For the
same reason, an edit of flow/handoff.tcl while three sessions ran broke all
three (``STA-0341 incomplete command at end of file``). The first fault run
of the timing model check still wrote arcs: flow/config.mk sets
``DMMU_SDC`` for ORFS, which overrode the environment, so every session had
read the functional constraints whatever the rule named. The rules now pass
``DMMU_SDC`` on make's command line. The views of run H1 were written after
that change. The clock insertion ran before it, from the same functional
constraints through flow/config.mk.

Not checked
===========

The following was not run or not checked.

* The abstract's obstructions cover the whole block on each layer, pins
  included, as ORFS's own abstract step writes them. No top-level route was tried against
  it, and it has no obstruction on the cut layers.
* The timing models were not read into a chip-level timing run, and were
  not compared with flat timing of the netlist.
* The GDS was not run through DRC or LVS here. Sign-off run S1 did so on the
  same GDS.
* The SRAM macros have no layout in the GDS.
* The mode constraints need the sign-off command's ``sdc.tcl`` to resolve
  the port budgets' reference register.
* The Stallion-DMMU Interface gives ``bist_fail`` 18 bits. The netlist has 14,
  one per macro.

Run H2
======

Run H2 is the same ``make handoff`` and ``make clock-insertion`` on a
copy of run F2's final database (6_final.odb with the 32 scan-port nets
renamed, 6_final.spef and 6_final.gds), in a clone of commit df227f1, with
three corner sessions at a time on one thread each. Every view was
written and every check passed: the LEF abstract holds every pin and
obstructs M1 to M9, the GDS references all 14 macros by name, and the pin
table of the database equals doc/pin_order.csv, so the committed pin
order also holds for F2. The SPEF is the one that the final stage wrote
before the rename, so its 32 scan-port nets carry the old names
(scan_port_inN and scan_port_outN without the _y). The insertion delays
of H2 are in the Stallion-DMMU Integration Notes (section Clock).

Run H3
======

Run H3 is ``make handoff`` inside run S8's ``make signoff`` (commit
449ed06), on S8's final database, from 02:45 to 02:48. Every view was
written and every check passed: the three timing models each hold 1,560
setup, 1,560 hold and 1,456 clock-to-output arcs, and no port path passes
a macro (0 of 4,223 input endpoints and 0 of 1,377 output startpoints are
macro pins); the LEF abstract holds 3,091 signal and 2 supply pins and
obstructs M1 to M9; the GDS references all 14 macros by name, each an
empty cell; the pin table of the database equals doc/pin_order.csv. The
sizes of the views::

    dmmu.gds 123,245,880   dmmu.lef 479,885   dmmu.spef 146,286,181
    dmmu.v 9,919,954       dmmu_pg.v 22,756,724
    dmmu_ss.lib 2,489,246  dmmu_tt.lib 2,485,938  dmmu_ff.lib 2,484,190

``make clock-insertion`` on the same database afterwards gave the
insertion delays of the Stallion-DMMU Integration Notes (section Clock,
runs/s8_clock_insertion.txt). The older list above of what the views
lack still holds, except the ``bist_fail`` width, which the Stallion-DMMU
Interface now gives as 14 bits.

Run H4
======

Run H4 is ``make handoff`` inside run S12's ``make signoff`` (a clean
clone of commit cd12b4f, release 1.0), on S12's final database, from
17:57 to 18:00. Every view was written and every check passed: the three
timing models each hold 1,560 setup, 1,560 hold and 1,456
clock-to-output arcs, and no port path passes a macro (0 of 4,223 input
endpoints and 0 of 1,377 output startpoints are macro pins); the LEF
abstract holds 3,091 signal and 2 supply pins and obstructs M1 to M9;
the GDS references all 14 macros by name, each an empty cell; the pin
table of the database equals doc/pin_order.csv. The sizes of the views::

    dmmu.gds 121,489,356   dmmu.lef 479,885   dmmu.spef 143,596,638
    dmmu.v 9,838,108       dmmu_pg.v 22,596,919
    dmmu_ss.lib 2,488,974  dmmu_tt.lib 2,485,808  dmmu_ff.lib 2,484,160

``make clock-insertion`` on the same database afterwards gave the
insertion delays of the Stallion-DMMU Integration Notes (section Clock,
runs/s12_clock_insertion.txt). S11's make signoff built the views of its
own database in the same way, with every check passed.
