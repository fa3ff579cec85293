===================================
Stallion-DMMU BIST and Scan Plan
===================================

.. sectnum::

Memory BIST
===========

Every SRAM macro sits in a wrapper of its type that holds a BIST collar.
The collar muxes address, write data, write enable and chip enable between
the functional logic and the BIST bus, and compares the read data with the
expected word. A mismatch sets the macro's sticky fail flop. The collars of
all macros share one BIST bus, which ``dmmu_bist`` drives from flops.

The controller runs March C- on every macro in parallel over 256 addresses.
The 64-word macros ignore addresses 64 and up. The elements are listed in
the next table. The controller runs them with a solid background and then
with a checkerboard background, in which the data alternates by column and
by address bit 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Element
     - Order
     - Operations
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

A run takes 10 x 256 operations for each background, 5,120 in all, plus two
idle cycles at the background change and the 256-cycle initialization walk
that follows. The limit is 50,000 cycles in simulation.

A run starts from the ``bist_start`` pin or the BIST_CTRL register. Both run
one sequence: raise ``l2_fill_hold`` and wait the L2's stop time, drop the
``agu``, ``cld`` and ``l1t_wb`` readies, let operations, refills and loads in
flight finish, write back and invalidate the tag cache, run March C-, run
the initialization walk, and release. ``bist_done`` rises at the end, and
``bist_fail`` gives one bit for each macro in the order of the
specification's macro table. BIST_CTRL and BIST_FAIL hold the same result.

The bench plants a stuck bit in one macro through the simulation model and
checks that exactly that macro's fail bit is set.

Scan
====

Synthesis maps every flop to a plain D flop. A flow script then swaps each
one for the scan flop SDFH of the same drive and stitches the flops into at
most 16 chains of at most 800 flops, ordered by placement. No flop has an
asynchronous reset, because ASAP7 has no scan flop with one. SDFH has only
an inverting output, so every stage of a chain inverts.

A chain link is a QN-to-SI path with no logic, so it fails hold wherever
its two flops hang on clock nets that arrive apart. After the clock tree is
built, each chain keeps its flops and its first and last flop, and takes the
others one leaf clock net at a time. On placement P3 this cut the links
between different clock nets from 7,759 to 1,617.

The scan ports are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``test_mode``
     - Opens every clock gate through its test enable. Held at 1 during
       scan shift and capture.
   * - ``scan_en``
     - Selects the scan input of every scan flop. 1 during shift.
   * - ``scan_in[15:0]``
     - Chain inputs.
   * - ``scan_out[15:0]``
     - Chain outputs. Tied low in the RTL until the chains are stitched.

Shift runs at 100 MHz. Capture uses the functional clock and the functional
constraints. The SRAM macros are not on the chains and are tested by BIST.
The clock-gate cells' enables are tested through their test enable only.

``test_mode`` may be raised only while the block is idle, that is after a
tag-cache flush has been acknowledged with no traffic offered. While it is
high every clock gate is open, so gated state reloads in every cycle, and a
write-back that the tag cache holds could be written into two ways.

The flush test (``make scan-flush``, and ``make scan-flush-final`` on the
routed netlist) writes the netlist from the database, traces each chain from
``scan_in`` to ``scan_out``, and shifts a marker through all 16 chains in
Verilator with the platform's cell models at 100 MHz. Every ``scan_out``
must repeat its input, inverted as the trace predicts, after exactly the
chain's length. A netlist copy with one link cut fails it.

The flop budget is 12,800 (16 chains of 800). The RTL holds about 12,500
flops after the second synthesis round, so the chains are about 780 flops
long.
