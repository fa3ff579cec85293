=================================
Stallion-DMMU Interface
=================================

.. sectnum::

Conventions
===========

Every port is sampled or driven on the rising edge of ``clk``. A valid/ready
transfer takes place in a cycle in which both are high at the edge. Once a
sender raises valid it holds valid and its payload unchanged until the
transfer. A valid-only transfer takes place in every cycle in which valid is
high. Every output is driven straight from a flop. Every input reaches a flop
through a few gates.

``P`` stands for 0 or 1 in the names of the two pipes.

Clock and reset
===============

The block has the clock and reset ports in the next table. Both enter at the
middle of the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 800 MHz in functional and BIST modes, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``.

From the first edge that samples ``rst_n`` low until the initialization
walk that follows ends, every ready output is low and ``l2_fill_hold`` is
high. A transfer at that edge is taken before the reset acts. The walk lasts
256 cycles. The register port answers during the walk, and STATUS bit 0
reads 1 then. A write that drains (Stallion-DMMU Specification, Registers)
is acknowledged after the walk. The first operation can be accepted in the
first cycle in which ``aguP_ready`` is high.

A reset of the block alone holds ``rst_n`` low for 5 to 15 cycles. The L1
and the L2 are not reset with it, and the block keeps what it owes them (see
Requests that meet). A power-on reset holds ``rst_n`` low for at least 16
cycles and also clears that state.

AGU operations (west)
=====================

Each pipe has the ports in the next table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``aguP_valid``
     - in
     - 1
     - Operation valid.
   * - ``aguP_ready``
     - out
     - 1
     - The pipe accepts an operation.
   * - ``aguP_kind``
     - in
     - 2
     - 0 load, 1 store, 2 capability load, 3 capability store.
   * - ``aguP_size``
     - in
     - 3
     - Log2 of the size in bytes, 0 to 4.
   * - ``aguP_user``
     - in
     - 1
     - 1 for user privilege.
   * - ``aguP_id``
     - in
     - 6
     - Returned on ``l1aP_id``.
   * - ``aguP_cap``
     - in
     - 129
     - Capability, tag in bit 128.
   * - ``aguP_addr``
     - in
     - 64
     - Virtual address.

``aguP_ready`` is a flop. It can stay high for one cycle after the pipe has
seen a DTLB miss, and the operation accepted then is held and replayed, so
the sender never needs to resend.

Addresses and faults to the L1 (north)
======================================

Each pipe drives the valid-only ports in the next table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``l1aP_valid``
     - out
     - 1
     - Result valid.
   * - ``l1aP_id``
     - out
     - 6
     - The operation's id.
   * - ``l1aP_pa``
     - out
     - 48
     - Physical address when the fault is 0, else 0.
   * - ``l1aP_fault``
     - out
     - 4
     - Fault code of the specification's fault table.

An operation accepted at edge n appears at edge n + 4 when its page is in
the DTLB. Results of one pipe appear in the order in which the operations
were accepted.

Capability loads (north in, west out)
=====================================

Each pipe has a capability-load return path with the ports in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``cldP_valid``
     - in
     - 1
     - Loaded capability from the L1 valid.
   * - ``cldP_ready``
     - out
     - 1
     - The path accepts a load.
   * - ``cldP_id``
     - in
     - 6
     - Returned on ``resP_id``.
   * - ``cldP_cap``
     - in
     - 129
     - Loaded capability, tag in bit 128.
   * - ``resP_valid``
     - out
     - 1
     - Result valid (valid only).
   * - ``resP_id``
     - out
     - 6
     - The load's id.
   * - ``resP_cap``
     - out
     - 129
     - The capability, with its tag cleared if it is revoked.

A load accepted at edge n appears at edge n + 4 when its bitmap line is
cached. Results of one path appear in the order in which the loads were
accepted.

Register port (west)
====================

The register port has the ports in the next table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request, held high until ``reg_ack``.
   * - ``reg_we``
     - in
     - 1
     - 1 for a write.
   * - ``reg_addr``
     - in
     - 8
     - Register address.
   * - ``reg_wdata``
     - in
     - 64
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - One-cycle acknowledgement.
   * - ``reg_rdata``
     - out
     - 64
     - Read data, valid with ``reg_ack``.

The requester holds ``reg_req`` and its payload until ``reg_ack``, and drops
``reg_req`` in the cycle after ``reg_ack``. A register write takes effect
before its acknowledgement. The specification's register table gives the
registers.

Tag lanes (north)
=================

The tag lanes carry tags between the tag cache and the L1's tag copies. A
line is a 64-byte data line, named by physical address bits 47:6. Tag i of
a line is the tag of its 16-byte granule i. The ports are in the next table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Description
   * - ``l1t_fill_valid``
     - out
     - 1
     - Fill-tag message valid (valid only).
   * - ``l1t_fill_line``
     - out
     - 42
     - Line address.
   * - ``l1t_fill_tags``
     - out
     - 4
     - The line's tags, when not pending.
   * - ``l1t_fill_pending``
     - out
     - 1
     - The tags follow on the update lane.
   * - ``l1t_upd_valid``
     - out
     - 1
     - Update valid.
   * - ``l1t_upd_ready``
     - in
     - 1
     - The L1 accepts an update.
   * - ``l1t_upd_line``
     - out
     - 42
     - Line address.
   * - ``l1t_upd_tags``
     - out
     - 4
     - Tags, or with ``l1t_upd_clear`` the mask of tags to clear.
   * - ``l1t_upd_clear``
     - out
     - 1
     - The update is a sweep clear.
   * - ``l1t_wb_valid``
     - in
     - 1
     - Tag write-back valid.
   * - ``l1t_wb_ready``
     - out
     - 1
     - The block accepts a write-back.
   * - ``l1t_wb_line``
     - in
     - 42
     - Line address.
   * - ``l1t_wb_tags``
     - in
     - 4
     - The line's tags.
   * - ``l1t_wb_known``
     - in
     - 4
     - Tags that the L1 knows. Unknown tags are not merged.

The fill-tag message of a line leaves in the cycle after the line leaves on
``fbo``. The L1 applies these rules, on which the block relies:

- It holds a line's tags as unknown while the fill-tag message said pending,
  until the update for the line arrives.
- It drops an update for a line that is not waiting for one.
- It returns the tags of an evicted line only if it changed them, with the
  known mask.
- It does not request a line from the L2 again, and does not give up the
  data line to another core, until the tag write-back of its copy has been
  accepted.
- It holds a write-back offered on ``l1t_wb`` until it is taken. For a tag
  line that the block does not hold, the block first fetches the tag line and
  then raises ``l1t_wb_ready``. The block takes at most one write-back every
  two cycles. For a tag line that the block holds, with no fill lookup,
  refill, probe or tag-cache flush in the way, a free write-back buffer
  entry and room on the update lane, ``l1t_wb_ready`` rises within 16
  cycles of the offer (Stallion-DMMU Specification, the write engine's
  order under port sharing and fill hold).
- It takes updates without waiting for its write-back lane or its refetches,
  because a pending update keeps its tag line in the block, and a probe of
  that line waits for it.
- It applies a clear to its copy of the line and to a write-back of the line
  that it has not yet handed over.

Fill bus (south in, north out)
==============================

The fill bus has the ports in the next table. Its pins lie within the x
range of the fill-bus corridor.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``fbi_valid``
     - in
     - 1
     - Line valid (valid only).
   * - ``fbi_data``
     - in
     - 576
     - Data in bits 511:0, line address (PA 47:6) in bits 553:512, bits
       575:554 passed through.
   * - ``fbo_valid``
     - out
     - 1
     - ``fbi_valid`` two cycles later.
   * - ``fbo_data``
     - out
     - 576
     - ``fbi_data`` two cycles later.

The bus has no stall. The L2 owns it and has a stop time of 4 cycles. It
sends at most 4 fills from the first cycle in which it sees ``l2_fill_hold``
high, that cycle's fill included.

L2 ports (south)
================

Ports
-----

The L2 ports are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``l2_req_valid``
     - out
     - 1
     - Request valid.
   * - ``l2_req_ready``
     - in
     - 1
     - The L2 accepts a request.
   * - ``l2_req_kind``
     - out
     - 2
     - 0 read, 1 read with ownership, 2 write, 3 probe acknowledgement.
   * - ``l2_req_addr``
     - out
     - 44
     - Physical address bits 47:4 of a 16-byte beat.
   * - ``l2_req_wdata``
     - out
     - 128
     - Write data.
   * - ``l2_req_mask``
     - out
     - 16
     - Byte mask of the write data.
   * - ``l2_req_id``
     - out
     - 5
     - Request id, returned with the fill.
   * - ``l2_fill_valid``
     - in
     - 1
     - Fill beat valid.
   * - ``l2_fill_ready``
     - out
     - 1
     - The block accepts fills. Low during reset and initialization.
   * - ``l2_fill_id``
     - in
     - 5
     - Id of the read.
   * - ``l2_fill_data``
     - in
     - 128
     - The 16-byte beat.
   * - ``l2_prb_valid``
     - in
     - 1
     - Probe valid.
   * - ``l2_prb_ready``
     - out
     - 1
     - The block accepts a probe.
   * - ``l2_prb_line``
     - in
     - 38
     - Tag line address, physical address bits 47:10.
   * - ``l2_fill_hold``
     - out
     - 1
     - The L2 must stop sending on the fill bus within its stop time.
   * - ``l2_idle``
     - in
     - 1
     - The L2 holds no request of this block.

Requests
--------

Every read returns exactly one 16-byte beat on the fill channel, with the
request's id. Fills may return in any order. The L2 handles requests to one
address in the order received. The block issues these requests:

- A tag-line read (kind 1) of the beat that holds the tag line, with
  ownership of that tag line. A beat holds two tag lines. The tag line lies
  at byte ``TAG_BASE + PA[47:10] * 8``, so bit 3 of that address picks
  bytes 7:0 (bit 3 clear) or 15:8 (bit 3 set) of the beat. The byte mask
  names the 8 bytes of the tag line asked for, and ownership is of that line
  only.
- A tag-line write-back (kind 2) with the 8 bytes of the line in the mask.
  It gives up ownership.
- A probe acknowledgement (kind 3) at the probed line's beat. It carries the
  line with its 8 bytes in the mask when the line was dirty, and has an empty
  mask otherwise.
- Reads (kind 0) of bitmap beats by the return paths and the sweep, and of
  capabilities by the sweep.

Ownership and probes
--------------------

A tag line is owned by at most one core's tag cache. The L2 grants
ownership with the fill of a read with ownership. To give the line to another
core, it probes the owner. The block accepts a probe, merges every write-back
of the line that it holds, and answers with a probe acknowledgement that
carries the line if it was dirty. The line is then invalid in this block. The
L2 sends a probe for a line only after the fill that granted this block the
line has been accepted. A probe of a line that this block does not hold is
answered with an empty acknowledgement. Acknowledgements leave in the order
in which the probes were taken.

A clean tag line leaves the cache without a request. The L2 then still
counts the block as its owner, a later probe of the line gets an empty
acknowledgement, and the block may read the line with ownership again.

Fill hold
---------

The block raises ``l2_fill_hold`` when its free pending-tracker or write
buffer entries fall to the stop time plus two, when writes to its macros have
waited too long, during reset and the initialization walk, and during a BIST
run or a tag-cache flush. The L2 sends at most 4 fills from the first cycle
in which it sees ``l2_fill_hold`` high, that cycle's fill included, and
sends none while ``rst_n`` is low.

Page walker (south)
===================

The walker ports are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``ptw_req_valid``
     - out
     - 1
     - Walk request valid.
   * - ``ptw_req_ready``
     - in
     - 1
     - The walker accepts the request.
   * - ``ptw_req_id``
     - out
     - 4
     - Walk id, returned with the response.
   * - ``ptw_req_vpn``
     - out
     - 36
     - Virtual address bits 47:12.
   * - ``ptw_req_asid``
     - out
     - 16
     - ASID.
   * - ``ptw_req_root``
     - out
     - 36
     - PPN of the page-table root.
   * - ``ptw_rsp_valid``
     - in
     - 1
     - Response valid (valid only).
   * - ``ptw_rsp_id``
     - in
     - 4
     - Id of the walk.
   * - ``ptw_rsp_ppn``
     - in
     - 36
     - PPN.
   * - ``ptw_rsp_perm``
     - in
     - 7
     - Read, write, user, capability load, capability store, dirty,
       accessed, from bit 0.
   * - ``ptw_rsp_global``
     - in
     - 1
     - The mapping is global.
   * - ``ptw_rsp_fault``
     - in
     - 1
     - The walk failed. No mapping is filled.
   * - ``ptw_idle``
     - in
     - 1
     - The walker holds no request of this block.

One walk is outstanding at a time. A response whose id is not the
outstanding walk's is dropped.

Test pins (south)
=================

The test pins are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``test_mode``
     - in
     - 1
     - Makes clock gates transparent. 0 in functional use and during BIST.
       The block's function is not defined while it is 1.
   * - ``scan_en``
     - in
     - 1
     - Selects scan shift.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.
   * - ``bist_start``
     - in
     - 1
     - A one-cycle pulse starts a BIST run.
   * - ``bist_done``
     - out
     - 1
     - The last BIST run has finished.
   * - ``bist_fail``
     - out
     - 14
     - Fail bit of each macro in the last run.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A fill lookup of a line whose tag write-back the block holds (input
       flop, buffer or read-modify-write).
     - The lookup returns the write-back's known tags merged over the cached
       or fetched line.
   * - A write-back of a line whose fill-tag message said pending.
     - Only the known tags merge, after the tag line arrives.
   * - A sweep clear and a write-back of the same line.
     - The clear removes the tag from the held write-back. A write-back
       accepted after the clear cannot hold the tag, because the L1 applied
       the clear to it.
   * - A sweep clear and a fill of the same line.
     - A fill-tag message from a lookup before the clear leaves before the
       clear. A lookup after the clear sees the cleared tag.
   * - A probe and a held write-back of the probed line.
     - The write-back merges first. The probe acknowledgement carries the
       merged line.
   * - A probe and a pending fill of the probed line.
     - The L2 does not probe a line before the fill that granted it has been
       accepted. The block answers the probe after it has sent the updates.
   * - The two pipes' misses at the L2 TLB.
     - Served one at a time in round-robin order.
   * - The two pipes' operations to one address.
     - The pipes are not ordered with each other.
   * - A write of ASID or PT_ROOT, or a TLB flush, with misses or a walk in
       flight.
     - The block stops accepting operations, finishes every operation in
       flight (with the old value) and the walk, makes the change and
       acknowledges. Operations accepted after the acknowledgement use the
       new value.
   * - A bitmap flush with loads in flight.
     - The loads in flight complete first, then the valid bits clear.
   * - A BIST start with traffic in flight.
     - The fill hold rises and the block waits the L2's stop time, drops its
       readies, lets operations, refills and loads in flight finish, writes
       back and invalidates the tag cache, runs March C- and the
       initialization walk, and releases. ``l2_prb_ready`` is low from
       March C- to the end of the walk. A probe taken before March C- and
       not yet acknowledged is acknowledged after the walk.
   * - A sweep start and a BIST run or an initialization walk.
     - A sweep running when a BIST run starts completes before the tag
       cache is written back. A start written while a run is pending or
       running, or during the walk after a reset, is acknowledged at once
       and waits until the block is released. The sweep then runs in full.
       SWEEP_CTRL reads busy from the write until the sweep has completed.
   * - A reset of the block alone with operations or capability loads held,
       or with a walk or L2 reads outstanding.
     - Operations and capability loads that the block holds when the reset
       acts are discarded and get no result. Outstanding requests are
       forgotten. No new request is sent until the walker and the L2 have
       reported idle, and every fill and walk response before then is
       dropped. The tag cache is discarded with its dirty lines, whose tags
       in memory are then stale. Lines in the fill-bus stages leave on
       ``fbo`` two cycles after they entered, and each gets its fill-tag
       message in the next cycle. A line whose tags were in the cache before
       the reset acted gets them. Any other line gets a pending message.
       Every line whose message said pending, before or during the reset,
       gets its update after the walk, with the tags of the tag table in
       memory. Updates and clears queued on the update lane still leave. A
       probe taken before the reset acts and not yet acknowledged is
       acknowledged after the walk, with an empty acknowledgement.
   * - A sweep with stores to its range.
     - Not allowed. Software writes the range back from every L1 and hands
       the write-backs over before the start. No core stores to the range,
       or holds or fetches a line of it, until the status reports
       completion. Completion is reported after the L1 has taken the last
       clear.

Pin placement
=============

Edges and order
---------------

The block is 277.455 um wide and 186.303 um high, with its origin at the
south-west corner. Pins stand on the west, north and south edges, and none on
the east edge. West pins use M4 and M6, north and south pins M5 and M7, with
consecutive pins of an interface on alternate layers. Each pin is 0.200 um
deep from the die edge.

doc/pin_order.csv gives every port with its edge, layer and centre along the
edge, in the order along the edge. It is generated from the routed database
by ``make pin-table``, and ``make handoff`` stops when it is not the table of
the database handed off.

Interfaces along the edges
--------------------------

The next table gives each interface's place on the edges, as placed in run
F1. Run S15, the placement of the present RTL, kept every pin on the
edge and the layer of S14. It moved 1,940 of the 3,091 pins by at most
1.66 um along the edge, and 830 pins changed places with neighbours up to
five places away. doc/pin_order.csv is the table of S15. Runs S16 and S17
placed every pin as S15 did (``make handoff`` compares the table).
Ranges are the pin centres along the edge (y on the west edge, x on the
north and south edges). The pitch is the mean spacing of the interface's
pins on one layer, with the smallest spacing in parentheses. West rows run
from north to south, north and south rows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 22 8 36

   * - Interface
     - Edge
     - Layers
     - Range (um)
     - Pins
     - Pitch on each layer (um)
   * - ``agu0``
     - west
     - M4, M6
     - 139.068 to 182.992
     - 207
     - M4 0.426 (0.384), M6 0.427 (0.320)
   * - ``res0``
     - west
     - M4, M6
     - 110.124 to 139.088
     - 136
     - M4 0.426 (0.384), M6 0.432 (0.320)
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - west
     - M4, M6
     - 94.288 to 109.776
     - 74
     - M4 0.425 (0.384), M6 0.430 (0.320)
   * - ``rst_n``
     - west
     - M6
     - 93.136
     - 1
     -
   * - ``clk``
     - west
     - M4
     - 93.132
     - 1
     -
   * - ``reg_ack``, ``reg_rdata``
     - west
     - M4, M6
     - 77.964 to 91.932
     - 65
     - M4 0.437 (0.432), M6 0.446 (0.384)
   * - ``res1``
     - west
     - M4, M6
     - 48.300 to 77.712
     - 136
     - M4 0.436 (0.432), M6 0.434 (0.384)
   * - ``agu1``
     - west
     - M4, M6
     - 3.372 to 48.272
     - 207
     - M4 0.436 (0.432), M6 0.436 (0.384)
   * - ``l1a0``
     - north
     - M5, M7
     - 3.372 to 23.376
     - 59
     - M5 0.675 (0.624), M7 0.713 (0.640)
   * - ``cld0``
     - north
     - M5, M7
     - 23.580 to 73.232
     - 137
     - M5 0.708 (0.624), M7 0.724 (0.640)
   * - ``l1a1``
     - north
     - M5, M7
     - 71.676 to 93.904
     - 59
     - M5 0.735 (0.624), M7 0.713 (0.640)
   * - ``cld1``
     - north
     - M5, M7
     - 93.612 to 142.416
     - 137
     - M5 0.727 (0.624), M7 0.704 (0.640)
   * - ``fbo``
     - north
     - M5, M7
     - 143.760 to 175.376
     - 577
     - M5 0.108 (0.096), M7 0.110 (0.064)
   * - ``l1t``
     - north
     - M5, M7
     - 176.988 to 273.852
     - 149
     - M5 1.309 (1.104), M7 1.326 (1.216)
   * - ``test_mode``
     - south
     - M5
     - 5.532
     - 1
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5, M7
     - 6.992 to 95.760
     - 33
     - M5 5.578 (5.376), M7 5.548 (5.184)
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - south
     - M5, M7
     - 99.948 to 140.176
     - 16
     - M5 5.746 (5.376), M7 5.595 (5.184)
   * - ``fbi``
     - south
     - M5, M7
     - 143.760 to 175.376
     - 577
     - M5 0.108 (0.096), M7 0.110 (0.064)
   * - ``ptw``
     - south
     - M5, M7
     - 176.592 to 204.304
     - 145
     - M5 0.367 (0.288), M7 0.390 (0.320)
   * - ``l2``
     - south
     - M5, M7
     - 203.292 to 274.256
     - 374
     - M5 0.381 (0.288), M7 0.374 (0.320)

Each layer's pins follow the agreed order of flow/pin_order.txt and are
spread evenly over that layer's free tracks in their region, so the two
layers interleave by position rather than strictly by that order. Where two
interfaces meet, their end pins can therefore interleave, over 1.556 um
between ``cld0`` and ``l1a1`` and 1.012 um between ``ptw`` and ``l2``. A
neighbouring block places its pins against the positions in
doc/pin_order.csv, not against the order alone.

Fill bus
--------

Every ``fbo`` bit stands exactly above its ``fbi`` bit, at the same x and on
the same layer, so the bus crosses the block in straight vertical tracks.
The 577 bits of each side lie from x = 143.760 um to x = 175.376 um, inside
the 31.6 um fill-bus corridor: 289 on M5 at a pitch of 0.108 um (0.096 um at
the least) and 288 on M7 at 0.110 um (0.064 um at the least). The L2 places
its fill-bus outputs under these x positions and the L1 its inputs above
them.
