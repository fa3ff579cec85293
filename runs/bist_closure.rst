==============================================
Stallion-DMMU Run Record: BIST on Every Macro
==============================================

.. sectnum::

Runs
====

Two runs cover the memory BIST target of the requirements (Targets), for
the 14 macros of TC_WAYS 2. Run BF1 plants a stuck bit in each macro model
of the RTL in turn. Run BG1 runs BIST on the final netlist of run F1 with the platform's
cell models. Both use the bench tests/bist_tb.sv, which holds every
functional input idle, starts BIST from the ``bist_start`` pin and then from
the register port, and checks ``bist_done``, ``bist_fail``, BIST_FAIL,
STATUS and BIST_CTRL after each run. Variables start at random values
(Verilator ``--x-initial unique`` with ``+verilator+rand+reset+2``, seed
7).

The table below gives the figures of both runs.

.. list-table::
   :header-rows: 1
   :widths: 10 40 22 28

   * - Run
     - Design
     - Result
     - Start to ``bist_done``
   * - BF1
     - RTL of commit c0d9863, clean and with a stuck bit in each of the
       14 macros
     - 14 of 14 faults set their own bit alone, clean run all 0
     - 7,469 cycles from the pin and from the register port
   * - BG1
     - 6_final.v of run F1 (MD5 89ee7c69...), copied before the flow
       rerun
     - all 14 bits 0 from both starts, a planted bit found
     - 7,469 cycles from each start, equal to the RTL
   * - BF2
     - RTL of commit c0d9863 in the checkout of commit bdf2b11, clean and
       with a stuck bit in each of the 14 macros
     - 14 of 14 faults set their own bit alone, from the pin and from the
       register port; clean run all 0 (runs/bf2_bist_faults.txt)
     - 7,469 cycles from each start
   * - BG3
     - 6_final.v of run S8, in S8's ``make signoff``
     - all 14 bits 0 from both starts, a stuck bit in the last macro sets
       bit 13 alone (runs/bg3_bist_gate.txt)
     - 7,469 cycles from each start, equal to the RTL

The bench of the sign-off configuration measures 7,559 cycles for
``test=bist_reg`` (run S1), which starts BIST in mid-traffic and counts from
a cycle of its own. The difference of 90 cycles was not broken down.

BF1: a stuck bit in each macro
==============================

``make bist-faults BIST_WORK=/var/cache/dmmu-hbist/bf1`` builds the bench on
the RTL and runs scripts/bist_faults.sh, in 54 s with 3 threads. The model
tb/models/fakeram_model.sv already had a planted fault, selected by
``+stuck_path`` (text in the instance path), ``+stuck_addr``,
``+stuck_bit`` and ``+stuck_value``, with no effect when the plusargs are
absent. The script holds the specification's macro table (Units) as one row
per fail bit, with a fault on a first or last word or bit and both stuck
values among the rows, and expects that bit alone. An inventory run, with a
stuck bit beyond every word width, lists the model instances of the design,
and the script checks that the 14 rows plant the 14 instances once each.
Its lines:

.. code-block:: text

   PASS clean      bist_fail all 0 (pin and register start)
   PASS inventory  14 macro models in the design, bist_fail all 0
   PASS macro 0  u_pipe0.u_dtlb.u_macro_a     word   0 bit   0 stuck at 1: bist_fail pin 00000000000001 register 00000000000001
   PASS macro 1  u_pipe0.u_dtlb.u_macro_b     word  63 bit 255 stuck at 0: bist_fail pin 00000000000010 register 00000000000010
   PASS macro 2  u_pipe1.u_dtlb.u_macro_a     word  17 bit 128 stuck at 1: bist_fail pin 00000000000100 register 00000000000100
   PASS macro 3  u_pipe1.u_dtlb.u_macro_b     word  42 bit  77 stuck at 0: bist_fail pin 00000000001000 register 00000000001000
   PASS macro 4  u_l2tlb.g_way[0].u_sram      word 255 bit 127 stuck at 1: bist_fail pin 00000000010000 register 00000000010000
   PASS macro 5  u_l2tlb.g_way[1].u_sram      word 128 bit   0 stuck at 0: bist_fail pin 00000000100000 register 00000000100000
   PASS macro 6  u_l2tlb.g_way[2].u_sram      word   1 bit  64 stuck at 1: bist_fail pin 00000001000000 register 00000001000000
   PASS macro 7  u_l2tlb.g_way[3].u_sram      word 200 bit  99 stuck at 0: bist_fail pin 00000010000000 register 00000010000000
   PASS macro 8  u_ret0.u_bitmap              word  31 bit 200 stuck at 1: bist_fail pin 00000100000000 register 00000100000000
   PASS macro 9  u_ret1.u_bitmap              word   5 bit  17 stuck at 0: bist_fail pin 00001000000000 register 00001000000000
   PASS macro 10 u_tag_cache.g_way[0].u_data  word  77 bit  63 stuck at 1: bist_fail pin 00010000000000 register 00010000000000
   PASS macro 11 u_tag_cache.g_way[0].u_tag   word 254 bit  33 stuck at 0: bist_fail pin 00100000000000 register 00100000000000
   PASS macro 12 u_tag_cache.g_way[1].u_data  word 100 bit  32 stuck at 0: bist_fail pin 01000000000000 register 01000000000000
   PASS macro 13 u_tag_cache.g_way[1].u_tag   word   7 bit   0 stuck at 1: bist_fail pin 10000000000000 register 10000000000000
   PASS coverage   14 table rows plant 14 of 14 macro models once each
   PASS control    fault in macro 4 with bit 5 expected: the bench fails
   FIGURE bist_cycles_pin 7469
   FIGURE bist_cycles_register 7469
   CHECK PASS

The control run is the check on a bad input. It plants a fault in macro 4
and expects bit 5, and the script passes only when the bench then fails on
the fail vector. The bench's own lines in that run:

.. code-block:: text

   FAIL cycle 7739: run 1 (pin): bist_fail 00000000010000, expected 00000000100000
   FAIL cycle 7742: run 1 (pin): BIST_FAIL 0000000000000010, expected 0000000000000020
   FAIL cycle 15218: run 2 (register): bist_fail 00000000010000, expected 00000000100000
   FAIL cycle 15221: run 2 (register): BIST_FAIL 0000000000000010, expected 0000000000000020
   RESULT FAIL: 4 failures

A trial run with a stuck bit matched in every model (``+stuck_path=dut.``)
set all 14 bits and failed the clean expectation with the same four kinds of
line, STATUS and BIST_CTRL reading pass 0.

BG1: BIST on the final netlist of F1
====================================

The final netlist, 6_final.odb and both scan listings of F1 were copied to
/var/cache/dmmu-hbist/f1 before the flow rerun replaced them. The copied
1_2_yosys.v is not F1's, because synthesis had rewritten it at 06:56, after
F1's final stage at 06:39. No check here reads it.

``make bist-gate BIST_NETLIST=/var/cache/dmmu-hbist/f1/6_final.v
BIST_WORK=/var/cache/dmmu-hbist/bg1`` runs scripts/bist_gate.sh in 19 min
with 3 threads. Verilator builds the RTL (45 s) and the netlist with the
cell models of scripts/scan_flush.sh and the SRAM models of tb/models
(881 s, at -O1 for the evaluation code). The netlist runs BIST clean from
both starts (120 s), then again with a stuck bit in the last macro of the
table (98 s). Its lines:

.. code-block:: text

   bist gate: run rtl_clean ended with status 0 after 1 s
   bist gate: run gate_clean ended with status 0 after 120 s
   bist gate: run gate_fault ended with status 0 after 98 s
   PASS rtl_clean: RESULT PASS: BIST start both, bist_fail 00000000000000
   PASS gate_clean: RESULT PASS: BIST start both, bist_fail 00000000000000
   PASS gate_fault: RESULT PASS: BIST start both, bist_fail 10000000000000
   PASS gate_fault: planted in bist_tb.dut.u_tag_cache.g_way[1].u_tag.u_macro.u_model.unnamedblk2
   PASS cycles pin: 7469 on the netlist, 7469 on the RTL, bist_fail 00000000000000
   PASS cycles register: 7469 on the netlist, 7469 on the RTL, bist_fail 00000000000000
   CHECK PASS

The initialization walk after reset ends at cycle 269 on both. At 800 MHz a
run of 7,469 cycles takes 9.34 us.

The check on a bad input is a copy of the same netlist in which two read
data bits of ``u_ret1.u_bitmap.u_macro`` (``rd_out`` bits 240 and 241) are
crossed, as a swapped pair of wires would be. The copy was written by awk
into /var/cache/dmmu-hbist/bad/6_final_crossed.v, and ``diff`` shows the two
lines moved and nothing else. ``make bist-gate
BIST_NETLIST=/var/cache/dmmu-hbist/bad/6_final_crossed.v
BIST_WORK=/var/cache/dmmu-hbist/bg1_bad`` ends as follows.

.. code-block:: text

   bist gate: run gate_clean ended with status 0 after 56 s
   bist gate: run gate_fault ended with status 0 after 55 s
   PASS rtl_clean: RESULT PASS: BIST start both, bist_fail 00000000000000
   FAIL gate_clean: RESULT FAIL: 8 failures, see /var/cache/dmmu-hbist/bg1_bad/gate_6_final_crossed/gate_clean.log
   FAIL gate_fault: RESULT FAIL: 4 failures, see /var/cache/dmmu-hbist/bg1_bad/gate_6_final_crossed/gate_fault.log
   PASS gate_fault: planted in bist_tb.dut.u_tag_cache.g_way[1].u_tag.u_macro.u_model.unnamedblk2
   PASS cycles pin: 7469 on the netlist, 7469 on the RTL, bist_fail 00001000000000
   PASS cycles register: 7469 on the netlist, 7469 on the RTL, bist_fail 00001000000000
   CHECK FAIL: 2 items

The bench's first line of the clean run names the macro of bit 9, which is
``u_ret1.u_bitmap`` in the specification's table.

.. code-block:: text

   FAIL cycle 7739: run 1 (pin): bist_fail 00001000000000, expected 00000000000000

The target ``bist-gate`` was added to ``make project-checks``, since it
passes on F1.

The plan
========

doc/bist_scan_plan.rst was rewritten to fit one page. It gives the two
starts, the quiesce sequence, March C- with its backgrounds, the cycles of
runs S1, BF1 and BG1, the fail bit of each macro, the pins that the chip's
test controller holds in each mode, and the chains of F1 from its
scan_chains_cts.txt (16 chains, 15 of 681 flops and one of 669, 10,884 scan
flops). At 100 MHz a pattern loads in 681 cycles, 6.81 us.

What was not run
================

* The netlist runs have no cell delays. They show the function of the
  netlist and the cycle count, not BIST at 800 MHz. BIST mode misses setup
  at SS by 54.6 ps on 8 endpoints and hold at every corner on F1 (run S1).
* The planted faults are single stuck-at bits on the read side of the
  model. Coupling, transition and address-decoder faults, and two faults at
  once, were not planted. The models are the project's behavioural ones, not
  the kit's.
* The bench of this record holds every input idle. BIST in mid-traffic is
  run by the sign-off bench (``test=bist_reg``, ``test=bist_pin``), which
  signoff's gatesim also runs on both netlists (run S1). A reset during a
  BIST run was not tested.
* No ATPG was run, so there is no pattern count, test time or fault
  coverage for scan. No scan flop observes a macro input or controls a
  macro's read data, so the functional paths into the macros are tested by
  neither scan nor BIST.
* Run BG2 (below) ran the netlist of F2, which has the scan port buffers.
  The netlist of the ECO stage has not been run, since that stage did not
  end.

BG2: BIST on the final netlist of F2
====================================

Run BG2 is ``make bist-gate`` on a netlist written from F2's database (with
the renamed scan-port nets) by scripts/write_netlist.tcl, in a clone of
commit df227f1. It passed every item::

    PASS gate_clean: RESULT PASS: BIST start both, bist_fail 00000000000000
    PASS gate_fault: RESULT PASS: BIST start both, bist_fail 10000000000000
    PASS gate_fault: planted in bist_tb.dut.u_tag_cache.g_way[1].u_tag.u_macro.u_model.unnamedblk2
    PASS cycles pin: 7469 on the netlist, 7469 on the RTL, bist_fail 00000000000000
    PASS cycles register: 7469 on the netlist, 7469 on the RTL, bist_fail 00000000000000

Both starts pass on every macro in 7,469 cycles, the same count as the RTL,
and a stuck bit planted in one tag macro sets its own fail bit alone.
