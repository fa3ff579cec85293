===================================
Stallion-DMMU BIST and Scan Plan
===================================

.. sectnum::

Memory BIST
===========

Each of the 14 SRAM macros has a BIST collar that muxes its inputs onto the
BIST bus of ``dmmu_bist`` and compares each read word, setting the macro's
sticky fail flop on a mismatch. A run starts on a rising edge of the
``bist_start`` pin, synchronous to ``clk``, or on a write of 1 to bit 0 of
BIST_CTRL (0x10), which is acknowledged at once. A start during a run is
ignored. A start during a register write that drains is taken once the
write has been acknowledged. Both starts run one sequence. The block raises
``l2_fill_hold`` and waits out the L2's stop time, drops the ``agu``,
``cld`` and ``l1t_wb`` readies, lets the work in flight finish, and writes
back and invalidates the tag cache. It then runs March C- on all macros in
parallel, writes zeros to every word and releases the ports. With a sweep
running, March C- begins once the sweep has completed. A run keeps the
configuration registers (ASID to SWEEP_END) and the sweep count in
SWEEP_CTRL.

March C- runs up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0
over 256 addresses, with a solid and then a checkerboard background, which
alternates by column and by address bit 0. The 64-word macros ignore
addresses 64 and up. The engine takes 5,378 cycles. From start to
``bist_done`` the bench measures 7,557 cycles in mid-traffic (run S15,
``test=bist_reg``), 9.45 us at 800 MHz. With idle ports both starts take
7,469 cycles on the RTL and 7,469 on the final netlist of run S15
(``make bist-gate``). The limit is 50,000 cycles.

``bist_done`` stays high until the next start is accepted. ``bist_fail``
and BIST_FAIL (0x11) hold one bit per macro, 1 for a fail, as the next table
gives. A stuck bit planted in each macro's model in turn set that macro's
bit alone, from the pin and from the register port (run BF2).

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Bits
     - Macros
     - Type
   * - 0, 1
     - ``u_pipe0.u_dtlb.u_macro_a``, ``u_macro_b``
     - fakeram7_64x256
   * - 2, 3
     - ``u_pipe1.u_dtlb.u_macro_a``, ``u_macro_b``
     - fakeram7_64x256
   * - 4 to 7
     - ``u_l2tlb.g_way[0]`` to ``g_way[3]``, ``u_sram``
     - fakeram_256x128
   * - 8, 9
     - ``u_ret0.u_bitmap``, ``u_ret1.u_bitmap``
     - fakeram7_64x256
   * - 10, 12
     - ``u_tag_cache.g_way[0]``, ``g_way[1]``, ``u_data``
     - fakeram_256x64
   * - 11, 13
     - ``u_tag_cache.g_way[0]``, ``g_way[1]``, ``u_tag``
     - fakeram7_256x34

Scan
====

The flow swaps every flop for the scan flop SDFH of the same drive and Vt
and stitches the chains by placement, then restitches them one leaf clock
net at a time after the clock tree. No flop has an asynchronous reset, and
every stage inverts. The final netlist of run S12 holds 10,884 scan flops
in 16 chains, 15 of 681 flops and one of 669, against 16 chains of 800,
and all 16 flush through it (run S12, ``make scan-flush-final``). Each
``scan_in`` and ``scan_out`` port has its own port buffer. Shift runs at
100 MHz, so a pattern loads in 681 cycles (6.81 us) while the previous one
unloads. Capture uses the functional clock.

The SRAM arrays are outside scan and are tested by BIST. No scan flop
observes a macro input or controls a macro's read data, so the collar paths
are tested by BIST alone and the functional paths into the macros by
neither. Scan does not detect faults on the clock gates' functional enables,
because ``test_mode`` holds every gate open.

Test controller
===============

The chip's test controller drives the test pins from flops as the next
table gives. ``rst_n`` stays high during a BIST run. The L2 sends at most 4
fills from the first cycle in which it sees ``l2_fill_hold`` high, that
cycle's fill included.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pin
     - BIST, 800 MHz
     - Shift, 100 MHz
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``bist_start``
     - One rising edge
     - 0
     - 0
   * - ``scan_in[15:0]``
     - Any
     - Chain data
     - Any

``test_mode`` may rise only while the block is idle, for example after a
TC_FLUSH acknowledged with no traffic offered. After ``test_mode`` falls,
the block gets a power-on reset, with ``rst_n`` low for at least 16 cycles,
before functional use.
