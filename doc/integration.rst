=================================
Stallion-DMMU Integration Notes
=================================

.. sectnum::

Block
=====

Stallion-DMMU is one flat ASAP7 block per core, clocked at 800 MHz from one
clock, ``clk``. It holds 14 SRAM macros and 72,731 placed cells (run S12).
Its ports and their protocols are specified in the Stallion-DMMU Interface,
and its function in the Stallion-DMMU Specification.

The block is not signed off. Its release run S12 leaves open only the
corner-to-corner spacing of wires that the ECO stage routed, in the
routing and DRC checks. The project's clock check misses the register
skew at the slow corner and the clock window of two L2 TLB macros.
Section `Open items`_ gives each with its figure. Every other check of
the sign-off run passes, timing in every mode and corner included. The
figures below come from the final database of run S12 and from its
sign-off run (Stallion-DMMU Run Records), unless another run is named.
Run S12 is ``make signoff`` from a clean checkout of the release 1.0
design files (commit cd12b4f).

Views
=====

``make handoff`` writes the views in the next table into build/handoff from
the final database. It stops when a view is missing or empty, when the LEF
abstract leaves out a pin, a supply pin or the obstruction of a routing
layer that the block draws on, when the GDS does not reference every SRAM
macro, and when doc/pin_order.csv is not the pin table of the database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``dmmu.gds``
     - Layout, with each SRAM macro as an empty cell referenced by its name.
   * - ``dmmu.lef``
     - Abstract with the block's size, every pin with its layer and shape,
       the M9 supply pins, and obstructions over the whole block on M1 to
       M9.
   * - ``dmmu.v``
     - Netlist without supply pins and without physical-only cells.
   * - ``dmmu_pg.v``
     - Netlist with supply pins and every cell.
   * - ``dmmu_ss.lib``, ``dmmu_tt.lib``, ``dmmu_ff.lib``
     - Timing models at the SS, TT and FF corners, each written in a session
       of its own from the routed database and its extracted parasitics.
   * - ``dmmu.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so one
       SPEF serves every corner.
   * - ``constraints/``
     - The functional, BIST and shift-mode constraints as signed off.
   * - ``pin_order.csv``
     - Every pin with its edge, layer and position.

The constraints are read from the folder that holds ``constraints/``, and
they take the port budgets' reference register from the sign-off command's
``sdc.tcl`` (/opt/signoff/sdc.tcl). The timing models are written without
the constraints' input driving cell, whose BUFx4 adds 34.7 ps at SS to the
mean clock arrival at the registers (run S12). The chip's own driver of each
port takes its place.

Outline and orientation
=======================

The block is a rectangle of 277.455 um by 186.303 um (51,691 um2), with its
origin at the south-west corner. The core is inset by 2.052 um on the
west, 2.001 um on the east, 2.160 um on the south and 2.163 um on the
north. The block is placed unrotated (R0), with its west edge toward the
AGUs and the register file, its north edge toward the L1 data cache and its
south edge toward the L2 and the page walker. A mirrored or rotated block
would move the fill bus and its edges, which the L1 and L2 pins are placed
against.

Pins
====

Pins stand on three edges, as the next table shows. The east edge has none.
Each pin is 0.200 um deep from the die edge. The Stallion-DMMU Interface
gives each interface's range and pitch (section Pin placement), and
doc/pin_order.csv gives every pin.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Layers
     - Interfaces, in order
   * - West
     - M4, M6
     - North to south: ``agu0``, ``res0``, register requests, ``rst_n`` and
       ``clk`` at y = 93.1 um, register responses, ``res1``, ``agu1``.
   * - North
     - M5, M7
     - West to east: ``l1a0``, ``cld0``, ``l1a1``, ``cld1``, ``fbo``,
       ``l1t``.
   * - South
     - M5, M7
     - West to east: ``test_mode``, scan, BIST, ``fbi``, ``ptw``, ``l2``.

The fill bus crosses the block from south to north in a corridor that holds
no macro. Its 577 ``fbi`` pins lie on the south edge from x = 143.760 um to
x = 175.376 um, and each ``fbo`` pin stands at the same x and on the same
layer on the north edge. The L2 drives the bus from below this range and
the L1 receives it above it, so the chip routes it in straight vertical
tracks.

Power
=====

The supply pins are the block's M9 straps, 1.6 um wide at a pitch of
10.8 um, from y = 2.151 um to y = 184.149 um. VDD has 25 straps, the first
starting at x = 5.892 um. VSS has 26, the first starting at x = 3.252 um.
The chip's grid connects to these straps, and the block has no other
supply pin.

The static drop inside the block, fed at its M9 pins, is 1.32% of the
supply on VDD and 1.51% on VSS (run S12, typical corner, 73.5 mW on the
workload). It rests on an assumed macro power of 1.5 mW per macro and 3 mW
per 256x128 macro, so it is an estimate. The drop of the chip's grid down
to these pins adds to it. Under the requirements' limit of 2% per rail, the
chip's grid may therefore drop at most 0.68% on VDD and 0.49% on VSS at the
block's pins, if the 2% is to hold at the cells with both grids included.

Clock
=====

``clk`` enters on M4 at y = 93.132 um on the west edge, and ``rst_n`` beside
it on M6. The clock runs at 800 MHz in the functional and BIST modes and at
100 MHz in scan shift. The block builds its own tree from that pin, and
every register, clock gate and macro hangs on it.

The next table gives the insertion delay from the ``clk`` pin at each
corner, measured on the database of run S12 by ``make clock-insertion``
(runs/s12_clock_insertion.txt).
Each corner is timed in a session of its own with the extracted
parasitics. Arrivals are rising, midway between the early and late arrival
of the 5% on-chip variation. The first rows take an ideal edge at the pin,
and the last row puts the constraints' BUFx4 driver in front of it, as
sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion delay (ps)
     - SS
     - TT
     - FF
   * - Registers, mean
     - 349.2
     - 273.6
     - 230.9
   * - Registers, earliest to latest
     - 324.6 to 386.6
     - 256.5 to 308.6
     - 212.3 to 264.4
   * - SRAM macros, earliest to latest
     - 246.2 to 357.9
     - 196.5 to 277.1
     - 166.9 to 231.1
   * - Registers, mean, behind a BUFx4 driver
     - 383.9
     - 293.5
     - 244.0

The last row equals the mean clock arrival that sign-off reports for run
S12 at each corner (383.9, 293.5 and 244.0 ps at SS, TT and FF). Behind
that driver the registers' arrivals spread over 62.0 ps at SS, 52.0 ps at
TT and 51.7 ps at FF. The earliest macro at SS is
``u_l2tlb.g_way[2]``, section `Open items`_. The port budgets below count
from the registers' mean arrival, so the chip balances the clock at the
neighbouring blocks' port registers to that mean.

Port timing
===========

Every output is driven straight from a flop, and every input reaches a flop
through a few gates. Sign-off times each port against an external delay
counted from the registers' mean clock arrival, with a BUFx4 driving every
input and 4 fF on every output. The registers at the ports lie within
37.0 ps of that mean at every corner (run S12), against 62.5 ps allowed. The
budgets in the next table are the external delays as signed off in the
functional and BIST modes. The minimum external delay is 0 everywhere.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Edge
     - Input, max (ps)
     - Output, max (ps)
   * - ``agu*``, ``res*``
     - west
     - 500
     - 500
   * - ``reg_*``
     - west
     - 625
     - 625
   * - ``rst_n``
     - west
     - 500
     -
   * - ``l1a*``, ``l1t_*``
     - north
     - 560
     - 560
   * - ``cld*``
     - north
     - 625
     - 625
   * - ``fbo_*``
     - north
     -
     - 625
   * - ``fbi_*``
     - south
     - 680
     -
   * - ``l2_*``, ``ptw_*``
     - south
     - 680
     - 680
   * - ``test_mode``, ``scan_*``, ``bist_*``
     - south
     - 500
     - 500

In scan shift every port has 40% of the 10 ns period on each side.

Reset
=====

``rst_n`` is synchronous to ``clk`` and active low. The chip keeps the rules
below, which the Stallion-DMMU Interface (Clock and reset, Fill hold) and
the Stallion-DMMU Specification (Reset and initialization) state.

* A reset of the block alone holds ``rst_n`` low for 5 to 15 cycles. The
  block then keeps the fill-tag messages, updates and probe acknowledgements
  that it owes the L1 and the L2. A power-on reset holds ``rst_n`` low for
  at least 16 cycles and also clears that state.
* From the first edge that samples ``rst_n`` low until the 256-cycle
  initialization walk that follows ends, every ready output is low and
  ``l2_fill_hold`` is high. A transfer at that edge is taken before the
  reset acts. The register port answers during the walk.
* The L2 must not send a fill on the fill bus while ``rst_n`` is low. It
  sends at most 4 fills from the first cycle in which it sees
  ``l2_fill_hold`` high, that cycle's fill included.
* After the walk the block sends no L2 request until it has seen
  ``l2_idle`` high, and no page walk until it has seen ``ptw_idle`` high.
  The L2 and the walker must raise these once they hold no request of the
  block, or the block waits.
* A reset discards the tag cache with its dirty lines. Software that resets
  the block alone treats the tags of those lines as lost.
* Every register resets to zero, so software writes the configuration
  after each reset. TAG_BASE keeps its value through a reset of the block
  alone and is cleared by a power-on reset.

Test mode and BIST
==================

``test_mode`` makes every clock gate transparent. It must be low in
functional use and during BIST, and may be raised only while the block is
idle. A sufficient sequence is to offer no AGU, capability-load, L1
write-back or fill traffic, let probes finish, write TC_FLUSH and wait for
its acknowledgement, which comes after a running sweep has completed and
the tag cache and the L2 port have drained. After ``test_mode``
falls, the block gets a power-on reset, with ``rst_n`` low for at least 16
cycles, before functional use. ``scan_en`` selects shift
through 16 chains of at most 681 flops (Stallion-DMMU BIST and Scan Plan).

A BIST run starts on a rising edge of ``bist_start``, which is synchronous
to ``clk``, or through the register port. The block raises
``l2_fill_hold`` and quiets its ports by itself. ``bist_done`` rises after
7,557 cycles in mid-traffic (run S15, bench), and ``bist_fail`` then holds one bit
per macro, 14 bits in all.

SRAM macros and estimates
=========================

The 14 macros are the kit's fakeram models, which are abstracts. Each has a
LEF and one typical Liberty view (0.7 V, 25 C) and no layout. The block's
GDS therefore holds each macro as an empty cell named after it (for
example ``fakeram_256x128``), and the chip's stream-out must place the
macro layout in it. DRC and LVS in sign-off take the macros as their LEF
pins.

The typical view serves every corner. The constraints give the macros twice
the on-chip variation of the standard cells (10%) for that reason. The
following figures rest on that view and are estimates.

* Every setup and hold slack of a path that starts or ends at a macro, in
  sign-off and in the flow.
* The timing models, through the macros' clock pins on the tree. No port
  path passes through a macro, as the models' headers state.
* The macros' power, which is assumed (1.5 mW per macro and 3 mW per
  256x128 macro), and with it the block's power and static drop.

Open items
==========

The items in the next table are open on the database of run S12.
signoff/pending holds the first three, and the Stallion-DMMU Run Records
give the causes and the attempts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Corner spacing
     - 145 corner-to-corner spacing markers in sign-off's routing check (42
       on M2, 102 on M3, 1 on M4) and 47 in its sampled DRC windows (13
       M2.S.6, 34 M3.S.6). Each lies between a wire that the ECO stage
       routed and a wire that its scratch route held as fixed metal, where
       the detailed router does not judge the rule. A route without the
       ECO passes the routing check but misses hold by 27.6 ps and setup by
       2.3 ps in the flow's timing of its extracted wires (route R8), so
       the release keeps the ECO. Three ways to route the ECO's nets clean
       were tried and missed.
   * - Register clock skew
     - 62.0 ps at SS across the registers' clock pins, against the
       project's 60 ps (run S12). At FF it is 51.6 ps and passes. The best
       routed figure is 60.6 ps at SS and 60.1 ps at FF (run S11). Sign-off's
       own clock checks pass.
   * - Macro clock windows
     - ``u_l2tlb.g_way[2]`` is clocked 103.2 ps before the registers' mean
       at SS, against a window of 10 to 80 ps, and ``u_l2tlb.g_way[3]``
       5.8 ps before it at FF (run S12). The flow's SRAM tap step had left
       ``g_way[2]`` at 105.4 ps early on placement parasitics, since no
       tap near the macro gave an arrival in the window. Setup and hold at
       the macros' inputs pass in sign-off.
   * - Repeatability
     - Routes of the same flow from clean clones differ (R7 to R11), since
       synthesis writes the assignment buffers of the span decoders in an
       order that changes from run to run. A rebuild therefore gives a
       database close to S12's, not equal.
   * - Hand-off views at chip level
     - No chip-level timing run or route has read the views. The abstract's
       obstructions cover its pins on their own layers, and it has none on
       the cut layers.
