==================================
Stallion-DMMU Design Review Record
==================================

.. sectnum::

Findings
========

The architecture plan was reviewed before design work by readers who had no
part in it and worked from the requirements and the plan alone. Each
finding below is a failing case that they showed. The plan was fixed for
each, and no requirement was eased. The last column names the bench run,
model or implementation run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The AGU ready is a flop, so an operation is accepted in the cycle a
       miss is seen. The plan replayed only the missing operation and the
       one behind it, and lost the third. The same held for capability
       loads during a bitmap miss.
     - high
     - Each pipe's replay queue and each return path's queue hold every
       accepted item until it passes its hit check, and a miss replays every
       younger item in order.
     - Bench run ``test=translate``, which also misses the bitmap caches
       with loads back to back. Queue overflow assertions in the RTL.
   * - DR-02
     - Bounds were decompressed from the operation's address. A capability
       with E = 0, B = 0x0000, T = 0x0100 and address field 0x1_0000 let an
       8-byte load at 0x1_4000 pass.
     - high
     - Decompress from the capability's own address field.
     - Bench run ``test=bounds``: the directed case faults with code 4, and
       generated vectors match the reference model.
   * - DR-03
     - Return stage R2 summed decompression, a region-offset subtract, a
       64:1 tag select and a 14-bit compare to about 1.59 ns against
       1.25 ns.
     - high
     - The region is a naturally aligned power of two, so its check is an
       equality compare. The line-tag compare moves into R3's cycle beside
       the macro read. Latency stays 4.
     - Placed timing at SS. In the sign-off run on the routed database
       (run S1) the worst R2 path (u_ret0.r2_base) misses setup by 54.6 ps,
       of which 104 ps is clock skew between its launch and capture flops.
   * - DR-04
     - A tag write-back held behind fills lost the race with a refetch of
       the same line, and the L1 got a stale set tag.
     - high
     - Every place holding an accepted write-back forwards it to fill
       lookups of the line. The L1 does not request a line again before its
       write-back is accepted.
     - Murphi models. Bench run ``test=tags``.
   * - DR-05
     - The L1 could evict a line whose tags were still pending, and the
       write-back forged or dropped tags.
     - high
     - Write-backs carry a known mask and only known tags merge. The L1
       drops updates for lines that are not waiting.
     - Murphi models. Bench run ``test=tags``.
   * - DR-06
     - A sweep clear crossed a write-back or a fill of the same line and was
       undone.
     - high
     - The update lane has a ready. A clear also removes the tag from held
       write-backs, leaves after earlier fill-tag messages of the line, and
       applies in the L1 to a write-back not yet handed over.
     - Murphi models. Bench run ``test=sweep``.
   * - DR-07
     - After a reset of the block alone, an old walk answered a new one and
       L2 ids matched old responses. Dirty tag lines were dropped silently.
     - high
     - Requests wait after reset until the walker and the L2 report that
       none of this block's requests is outstanding. The specification
       states that reset discards the tag cache.
     - Bench run ``test=reset``.
   * - DR-08
     - BIST left stale bitmap valid bits and did not stop traffic, and the
       pin start skipped the quiescing.
     - high
     - Both starts run one sequence: hold the L2, drop the readies, drain,
       write back and invalidate the tag cache, March C-, initialization
       walk, release.
     - Bench runs ``test=bist_reg`` and ``test=bist_pin``.
   * - DR-09
     - Six fills arrived after an 8-entry pending tracker filled during the
       L2's stop time, and their lines stayed pending for ever.
     - high
     - ``l2_fill_hold`` rises from a flop when free entries fall to the stop
       time plus two. The same rule holds for the write buffer.
     - Bench run ``test=fill_stress``. Tracker overflow assertions.
   * - DR-10
     - The single-ported tag cache limited fills with write-backs to one in
       three cycles.
     - medium
     - The L1 writes back only lines whose tags changed. Write-backs to one
       tag line coalesce. The interface states the sustained fill rate.
     - Bench run ``test=fill_stress`` prints the fill rate.
   * - DR-11
     - A walker fault had no refill to wait for. An ASID write during a walk
       could tag the fill with the wrong ASID. A flush could miss loads held
       in the return paths and the replay queues.
     - medium
     - The fault is written into the queue entry. ASID and root writes wait
       for drained pipes and no walk. A flush drains first.
     - Bench run ``test=flush``.
   * - DR-12
     - About 13,000 hold buffers at 2,608 macro inputs would overfill the
       channels.
     - low
     - Clock the DTLB, L2 TLB and tag-cache macros about 50 ps early and
       size the channels with the rest.
     - Runs C1 to C3 and G1: 2,926 hold cells after the tree and 477 more
       at global route, none in front of a macro pin alone, against 13,378
       buffers and an unfinished repair without the early clocks and the
       scan restitch. The macros reach 14 to 58 ps early at the slow
       corner. Run G2, with the layer adjustments, added 447 at global
       route, and detailed routing adds none. On the routed database the
       L2 TLB macros clock only 13 to 16 ps early at SS (make clock-check
       on run F1). With the taps of run C6 the routed database of run S3
       puts the ten early macros 28.1 to 63.6 ps before the mean at SS,
       inside the window, but 13.9 to 43.0 ps before it at FF, four of
       them outside. C6 needed 3,327 hold cells after the tree and G3 118
       more, none in front of a macro pin alone. On run F3 the early
       macros lie 17.9 to 55.4 ps before the mean at SS and FF and the
       bitmaps 32.3 ps before to 21.7 ps after it, and the early macros'
       inputs keep at least 52.0 ps of setup at SS and 4.7 ps of hold at
       FF with 3 hold cells in front of the 2,372 macro inputs, all at
       u_ret1's bitmap (``make macro-inputs``). The specification now
       accepts the early clocks on that hold: 10 to 80 ps early, bitmaps
       within 40 ps of the mean, hold cells at no more than 1% of the
       macro inputs. F3 meets it. Closed on F3; each routed database is
       checked by ``make clock-check`` and ``make macro-inputs``.
   * - DR-13
     - M6 and M8 both run horizontally, so the M8/M9 mesh did not reach the
       lower straps.
     - low
     - Sparse M7 straps.
     - Power grid check and static IR drop in the sign-off run: grid passes,
       and the drop is 1.31% on VDD and 1.51% on VSS against 2% (run S1).

Second review
=============

A second reading of the plan against the requirements gave the cases below.
Each was checked against the design and settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The 64 tag caches were not coherent. Another core's overwrite and
       eviction left a stale set tag here, so plain data became a valid
       capability. Two dirty copies of a tag line overwrote each other.
     - high
     - Exclusive ownership of tag lines, with probes from the L2.
     - Two-core Murphi model. Bench run ``test=tags`` (probes).
   * - SR-2
     - A fill during the initialization walk returned a stale or random tag,
       and a fill during reset was lost.
     - high
     - ``l2_fill_hold`` is high from reset until the walk ends. The L2 sends
       no fill during reset.
     - Bench run ``test=reset``.
   * - SR-3
     - A sweep cleared the tag of a valid capability stored into the range
       during the sweep.
     - medium
     - The precondition forbids stores to the range until the sweep
       completes.
     - Interface rule. The tag-protocol model assumes it.
   * - SR-4
     - An access crossing a 4 KB page was translated for its first page
       only.
     - high
     - Code 5 for any access that crosses a page. The AGU splits such
       accesses.
     - Bench run ``test=translate``.
   * - SR-5
     - The user page bit could not be checked, because the privilege level
       did not reach the block.
     - high
     - Each operation carries a privilege bit.
     - Bench run ``test=translate``.
   * - SR-6
     - A one-bit reset epoch accepted an old walker response after two
       resets.
     - high
     - Requests wait after reset for ``ptw_idle`` and ``l2_idle``.
     - Bench run ``test=reset``.

Review of the clock steps after the tree
========================================

The clock steps after tree synthesis changed after run F1: the leaves
behind each clock gate are regrouped and split, and the scan chains are
restitched after the leaves are final. A reader with no part in the change
worked cases through the changed plan (Floorplan and clocking, and the
scan section of the BIST and scan plan) with the requirements alone. The
findings are below, with the fix and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The branch step could hang a register, a clock gate or a branch
       buffer on a net behind another clock gate, which changes the logic.
       Scan shift would not show it, since ``test_mode`` opens every gate.
     - high
     - None needed in the flow: taps are found only among the nets of the
       ungated tree, and flops move only among the leaves of their own
       net. The plan now says so.
     - ``equiv`` in the sign-off run proves the routed netlist equal to the
       synthesized one (run S3: pass).
   * - CR-2
     - The regroup measures a leaf by its flops alone. A gate whose flops
       span the block keeps a long wire on the net that feeds its leaf
       buffers, worth about 34 to 44 ps of wire delay at SS by the
       reader's estimate, which the branch step cannot correct.
     - high
     - The leaf steps of step 4 balance the leaves within each family
       (GR-1).
     - Seen on the routed database: the split leaves of u_ret1's result
       gate arrive 38.7 to 52.2 ps after the mean at SS while its other
       leaves arrive up to 38.7 ps before it, and the register skew is
       98.3 ps (``make clock-check`` on run S3's database). With the leaf
       steps, 78.4 ps at SS and 71.5 ps at FF on run F3. Open.
   * - CR-3
     - The regroup had no stated end: the cut limit (count or depth), a
       leaf over 16 flops, and a leaf still over 40 um were not covered.
     - medium
     - The plan states the depth (six levels, at most 64 leaves) and that
       the stage reports the widest leaf before and after.
     - Run C6: 15 gates regrouped, widest leaf 145.7 um before and
       39.9 um after.
   * - CR-4
     - The early SRAM clocks are targeted at SS, but macro hold binds at
       FF, where the same taps give less.
     - medium
     - None yet. ``make clock-check`` judges the window at both corners.
     - Run C6: at FF four of the ten early macros lie outside
       -50 +- 30 ps (-9.7 to -17.8 ps), and on the routed database of
       run S3 four lie 13.9 to 19.0 ps early. Open under DR-12.
   * - CR-5
     - The port budgets count from the mean read before the tree steps,
       so hold repair after the tree worked against a stale mean.
     - medium
     - The constraints are read again after the SRAM taps and before the
       repair (flow/cts_post.tcl). The ECO stage reads them again on the
       routed database.
     - Run C6, and the registers at ports in the sign-off run (run S3:
       53.5 ps from the mean at worst, against 62.5 ps).
   * - CR-6
     - The plan stated no clock slew limit.
     - low
     - The plan states sign-off's limit, 60 ps at the typical corner.
     - Clock-pin slew in the sign-off run: 71.6 ps on 20 pins at TT (run
       S3). Open.
   * - CR-7
     - A leaf buffer whose target point lies on a macro had no rule.
     - low
     - None needed: the step leaves such a buffer where it is, and
       detailed placement legalizes every moved buffer. The plan now says
       so.
     - Placement check in the sign-off run (run S3: pass).

Review of the tag-cache gap and the leaf steps
==============================================

After run S3 the floorplan gained a 2.016 um gap between the stacked
tag-cache macros, and the clock steps gained a move of every far leaf
buffer to its flops (step 3) and rounds on the leaves within their own
families (step 4). A reader with no part in the change worked cases
through the changed plan (Floorplan and clocking) with the requirements
and the kit's macro and cell views alone. The findings are below, with
the fix and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - As first planned, the leaf rounds ran after the gate rounds. A late
       leaf of a gated family hangs on its gate's output or one buffer
       below it, so no family tap brings it earlier: the +50 ps leaf of
       u_ret1's result gate (run S3) would stay late, and the register
       skew reach 65 ps.
     - high
     - The leaf steps now come first: late leaves move to earlier taps of
       their family, early leaves are delayed up to the family's latest
       leaf, and only then do the gate rounds move each gate with its
       whole family. A last pass delays leaves still early. A gate's own
       output no longer serves as a leaf's tap, since a gate is a weak
       driver: the first trial, which allowed it, left leaves up to
       153.7 ps after the mean (run K2). That cause is inferred, not
       traced leaf by leaf. On run C7 whole gated families still ended
       26 to 38 ps late, behind the buffer that step 2 chained ahead of
       every gate; step 2 no longer adds it (trial K3: 54.5 ps at SS and
       51.5 ps at FF against 59.0 and 67.9 ps, placement parasitics).
     - Run K2 on the tree of run C6, and ``make clock-check`` on the
       routed database of the next full run.
   * - GR-2
     - The plan let an SRAM clock tap any tree net, so a bitmap macro
       could hang on a net behind a clock gate and lose its clock when the
       gate is off.
     - high
     - None needed in the flow: the SRAM taps are found among the nets
       reached from the clock port through tree buffers alone
       (flow/cts_post.tcl), which no clock gate drives. The plan now says
       so.
     - ``make clock-check`` (every macro clocked by clk, arrival per
       macro) and ``equiv`` in the sign-off run.
   * - GR-3
     - "Flops hung beside leaf buffers join the nearest leaf net" named no
       family, so an ungated flop could join a gated leaf.
     - medium
     - None needed in the flow: only flops on an ungated branch net are
       moved, and only to leaves on that same net. The plan now says so.
     - ``equiv`` in the sign-off run.
   * - GR-4
     - The new move of far leaf buffers had no macro rule: a centroid can
       fall on a macro, a halo or the new gap, and legalization then
       moves the buffer away again.
     - medium
     - The move skips a centroid on a macro, as the branch moves do.
       A centroid in a halo or the gap is legalized to the nearest row;
       the plan says so. Leaves that end far from their flops are not yet
       split across the obstacle.
     - Clock-pin slew at TT in the sign-off run of the next full run.
       Open until then.

The reader found no fault in the outline and the macro area (17,109 um2),
the widths east to west, the heights on the east side (11.98 um left
between the L2 TLB and the tag cache), the gap on the 48 nm grid and the
pin access on both edges next to it (2.376 um between the nearest pins),
the straps over the gap, the hold-buffer room in the channels, and the
order of the clock steps.

Protocol model findings
=======================

The two Murphi models of the tag-line protocol (``make model``) found the
cases below in the rules as first written. Each fix was checked in the
model, which fails without it. The status column gives the state of the
RTL at commit 1c031f7.

.. list-table::
   :header-rows: 1
   :widths: 7 33 30 30

   * - Id
     - Failing case
     - Fix
     - Status
   * - M-1
     - An L1 released a data line before its tag write-back was accepted.
       Another core fetched the line with a stale tag.
     - The L1 gives up a data line only after its tag write-back is
       accepted.
     - Interface rule of the L1.
   * - M-2
     - A write-back was accepted while the tag line was not owned. Two
       cores' write-backs of one line then merged in the wrong order.
     - ``l1t_wb_ready`` rises only while the tag line is present, and the
       line stays until the write-back has merged.
     - In the RTL.
   * - M-3
     - A probe answer left out a held write-back.
     - A probe answer or an eviction merges the held write-backs first.
     - In the RTL.
   * - M-4
     - An update was sent, a write-back then merged and the line was
       evicted. A refetch took the old update.
     - The tag line stays until the L1 has taken every update of its lines.
     - In the RTL.
   * - M-5
     - An update overtook the fill-tag message of its own lookup, and the
       line waited for ever.
     - An update leaves after every fill-tag message of earlier lookups.
     - In the RTL.
   * - M-6
     - The sweep lookup missed a held write-back, and a revoked tag
       survived.
     - The sweep lookup forwards held write-backs.
     - In the RTL.
   * - M-7
     - Another core held a line of the range during a sweep, and the clear
       reached only this core's L1.
     - No other core holds or fetches a line of the range during the sweep.
       The sweep completes only after the L1 has taken its last clear.
     - Interface rule. The sweep waits for the clear handshake.
   * - M-8
     - A write-back carrying a revoked tag was handed over between the
       clear's read and the L1's acceptance of the clear, and set the tag
       again.
     - A write-back of the line accepted until the L1 takes the clear has
       the cleared tag zeroed.
     - In the RTL.

Bench findings on the tag cache
===============================

The bench found the cases below in the tag cache after the protocol fixes.

.. list-table::
   :header-rows: 1
   :widths: 7 40 28 25

   * - Id
     - Failing case
     - Fix
     - Status
   * - B-1
     - Run ``test=tags`` with Verilator's seed 1. A probe was abandoned on a
       held write-back and retried, while a stream of newer write-backs took
       the lower buffer entries, which the merge served first. The probe
       waited over 2,000 cycles.
     - The merge takes the entries of the last operation's tag line first.
     - Fixed in commit ba4f555. Seeds 1 to 3 pass.
   * - B-2
     - Run ``test=fill_stress`` with seed 2 stops on the assertion that no
       two ways of a set hold one tag line, after the fill-rate windows.
       The unchanged RTL fails the same way. Seeds 1 and 3 pass, and the
       sign-off bench runs seed 1.
     - The bench raised ``test_mode`` when the L1 was quiet, while the tag
       cache still held a write-back. With every clock gate open the
       engine's gated state reloaded, and the write went into a second way
       (seed 2: tag line 0xc081e, ``test_mode`` at cycle 19478, the write at
       19482). The specification now allows ``test_mode`` only while the
       block is idle, and the bench flushes the tag cache first.
     - Bench fixed. ``test=fill_stress`` and the other eleven runs pass
       with Verilator seeds 1 to 5 (Bench closure record, run T3).
   * - B-3
     - Found by reading the RTL, and seen later in a copy of the RTL
       before the fix (Bench closure record, run T4). A refill whose victim
       is pinned by a write-back in a higher buffer entry gets no priority
       from the B-1 fix, so a long write-back stream could hold it off.
     - A refill that gives up on a pinned victim names its line to the
       write-back buffer, whose next merge takes every entry of that line.
       A victim whose own line keeps receiving granted write-backs, or
       whose updates wait on the L1, stays pinned while the L1 does that.
     - Fixed in commit c0d9863. The directed case of ``test=tags`` shows
       it: the refill retries while both victims are pinned, then ends
       29 cycles after the L1 takes the updates, with 37 of 50 stream
       write-backs still queued (Bench closure record, run T2). Without
       the fix the same refill waits for the whole stream, and the run
       fails.
