=====================================
Stallion-DMMU Specification
=====================================

.. sectnum::

Design
======

Stallion-DMMU is the capability-checked data translation unit of one core of
a 64-core memory-safe server processor. It is one flat block in ASAP7 at
800 MHz. Two AGU pipes each send one operation per cycle. Each operation
carries a 129-bit capability and a 64-bit address. The block checks the
access against the capability's bounds and permissions, translates the
address through a per-pipe DTLB, and sends a 48-bit physical address and a
fault code to the L1 data cache. A shared L2 TLB refills both DTLBs and sends
its misses to the page walker.

Capability loads return through a revocation check against a cached bitmap.
A tag cache holds the hidden capability tags, one bit per 16 bytes of
memory, and gives the L1 four tags with each line fill. A sweep engine
clears revoked tags over a physical address range. The L2's 576-bit line-fill
bus to the L1 crosses the block from south to north through two register
stages that the block owns.

The block has one clock, ``clk``, and one synchronous reset, ``rst_n``,
active low. It holds 14 SRAM macros with two tag-cache ways (TC_WAYS = 2),
each behind a BIST collar, one March C- controller and scan chains inserted
after synthesis.

The RTL is frozen at commit c0d9863. A later change to rtl/ needs a reason
from a report, a review finding or a failing test, and is made as an ECO
on the frozen design's database, with the RTL change as a patch in eco/.

The block is specified here in its own terms. The requirements and the
architecture plan are the sources. Where this specification departs from
the plan, the section concerned says so and gives the reason, and
`Departures from the plan`_ lists every case.

Units
=====

The block contains the units in the table below. Each is one module with
its own file under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Instances
     - Function
   * - ``dmmu_op_pipe``
     - 2
     - Operation pipe: bounds check, DTLB, replay queue, fault merge.
   * - ``dmmu_cap_decode``
     - 5
     - Base and top decompression (one per pipe, one per return path,
       one in the sweep engine).
   * - ``dmmu_l2tlb``
     - 1
     - Shared L2 TLB and page-walker interface.
   * - ``dmmu_cap_return``
     - 2
     - Capability-load return path with its bitmap cache.
   * - ``dmmu_fill_bus``
     - 1
     - Two register stages of the fill bus.
   * - ``dmmu_tag_cache``
     - 1
     - Tag cache, fill-tag and update lanes, write-back buffer, probes.
   * - ``dmmu_sweep``
     - 1
     - Revocation sweep engine.
   * - ``dmmu_l2_port``
     - 1
     - Arbiter of the L2 request channel and router of its fills.
   * - ``dmmu_control``
     - 1
     - Register port, flush and BIST sequencing, initialization.
   * - ``dmmu_bist``
     - 1
     - March C- controller and initialization walk.
   * - ``dmmu_sram_*``
     - 18
     - Macro wrapper with its BIST collar (one module per macro type).
   * - ``dmmu_clock_gate``
     - 2
     - Integrated clock gate with test enable.

The macros are listed in the next table. The macro number is the bit of
``bist_fail`` and of the BIST fail register that reports it.

.. list-table::
   :header-rows: 1
   :widths: 12 26 22 40

   * - Number
     - Macro
     - Type
     - Use
   * - 0, 1
     - ``u_pipe0`` DTLB a, b
     - fakeram7_64x256
     - Pipe 0 DTLB, ways 0 and 1, ways 2 and 3
   * - 2, 3
     - ``u_pipe1`` DTLB a, b
     - fakeram7_64x256
     - Pipe 1 DTLB
   * - 4 to 7
     - ``u_l2tlb`` ways 0 to 3
     - fakeram_256x128
     - L2 TLB, one way each
   * - 8, 9
     - ``u_ret0``, ``u_ret1`` bitmap
     - fakeram7_64x256
     - Bitmap cache of each return path
   * - 10 + 2w
     - ``u_tag_cache`` way w data
     - fakeram_256x64
     - Tags of one 1 KB tag line per set
   * - 11 + 2w
     - ``u_tag_cache`` way w tag
     - fakeram7_256x34
     - Address tag, valid and dirty of the tag line

The number of tag-cache ways is the package constant ``TC_WAYS``. It is 2,
which gives 14 macros. The requirements allow 2 to 6 ways (14 to 22
macros). Trial synthesis gave 73,415, 75,511 and 77,819 cells for 2, 4 and
6 ways at an unchanged rate, so the smallest was taken (runs record S1).

Capability format
=================

A capability is a tag bit and 128 bits in a compressed format. The ports
carry it as a 129-bit vector whose fields are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - address
     - The capability's own address (cursor).
   * - 77:64
     - B
     - Bottom mantissa, 14 bits.
   * - 91:78
     - T
     - Top mantissa, 14 bits.
   * - 97:92
     - E
     - Exponent. Values above 50 are read as 50.
   * - 98
     - sealed
     - A sealed capability cannot be used for access.
   * - 106:99
     - permissions
     - Bit 0 load, bit 1 store, bit 2 load capability, bit 3 store
       capability. Bits 4 to 7 are reserved.
   * - 127:107
     - reserved
     - Passed through unchanged.
   * - 128
     - tag
     - Set for a valid capability.

The operation pipes read the tag, permission bits 0 to 3, the seal, E, B, T
and address bits 63:11 of an operation's capability. Address bits 10:0 never
change the bounds, since only bits 13:11 of the shifted address enter the
correction and the bits below e+14 are cleared, and the reserved bits are
not used for access. The capability-load path passes all 129 bits through.

Decompression
-------------

Base and top are decompressed from the capability's own address field. The
operation's address never enters the decompression, so a capability gives
the same bounds whatever address it is used with. With ``a`` the address
field, all arithmetic unsigned and ``e = min(E, 50)``:

.. code-block:: text

   middle = (a >> e) mod 2^14
   limit  = (B[13:11] - 1) mod 8
   a_high = middle[13:11] < limit
   b_high = B[13:11] < limit
   t_high = T[13:11] < limit
   unit   = 2^(e + 14)
   upper  = a with bits e+13..0 cleared
   cb     = +1 if b_high and not a_high, -1 if a_high and not b_high, else 0
   ct     = +1 if t_high and not a_high, -1 if a_high and not t_high, else 0
   base   = ((upper + cb * unit) mod 2^65  or  B << e) mod 2^64
   top    =  (upper + ct * unit) mod 2^65  or  T << e

``base`` has 64 bits and ``top`` has 65. The reference model computes the
same formula, and the bench compares the two on generated vectors.

Access check
------------

An access of ``S = 2^size`` bytes at operation address ``A`` is within
bounds when ``base <= A`` and ``A + S <= top``, both compared on 65 bits.

Operations
==========

Operation fields
----------------

Each AGU operation carries the fields in the next table.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Field
     - Bits
     - Meaning
   * - kind
     - 2
     - 0 load, 1 store, 2 capability load, 3 capability store.
   * - size
     - 3
     - Log2 of the access size in bytes, 0 to 4. Capability loads and
       stores use 4.
   * - user
     - 1
     - 1 for user privilege, 0 for supervisor.
   * - id
     - 6
     - Returned with the result.
   * - cap
     - 129
     - The capability that authorizes the access.
   * - addr
     - 64
     - The virtual address of the access.

Faults
------

Every operation leaves with one fault code. Where several apply, the lowest
non-zero code is reported. The codes are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - Condition
   * - 0
     - none
     - The access may proceed at the physical address given.
   * - 1
     - tag
     - The capability's tag is clear.
   * - 2
     - seal
     - The capability is sealed.
   * - 3
     - capability permission
     - A load needs load permission, a store needs store permission, a
       capability load needs load and load-capability permission, and a
       capability store needs store and store-capability permission.
   * - 4
     - bounds
     - The access check of `Access check`_ fails.
   * - 5
     - alignment
     - The size is above 4. A capability load or store has a size other
       than 4 or an address not aligned to 16 bytes. The access crosses a
       4 KB page (address bits 11:0 plus the size exceed 4,096).
   * - 6
     - canonical
     - Address bits 63:47 are not all equal.
   * - 7
     - page
     - The page walker answered the translation with a fault.
   * - 8
     - page permission
     - The page's accessed bit is clear. A load or capability load needs
       the read bit, a store or capability store needs the write bit and
       the dirty bit. A capability load needs the capability-load bit and a
       capability store the capability-store bit. A user operation needs
       the user bit. Supervisor operations may access user pages.

An operation with a fault code from 1 to 6 needs no translation. It does not
start a refill or a walk. The physical address output is zero whenever the
fault code is not zero.

The AGU must split an access that crosses a 4 KB page into two operations.
The block translates one page for each operation, so it reports code 5 for
an access that crosses.

Pipeline
--------

Each pipe has four register stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A
     - Accept the operation into its replay-queue entry, which is the
       stage's flop. Check tag, seal and capability permissions as the
       operation is accepted. Check the canonical form and the alignment.
       Decompress base and top. Address the DTLB set (address bits 17:12)
       on both DTLB macros through their collars.
   * - T
     - Compare the four DTLB ways on the tag (address bits 47:18), ASID,
       valid and global, and select the hit way's PPN and permissions.
       Compare the bounds on 65 bits.
   * - C
     - Check the page permissions and merge the fault code by priority.
   * - O
     - Output flops drive ``l1aP_valid``, ``_id``, ``_pa`` and ``_fault``.

An operation accepted at clock edge n leaves at edge n + 4 on a DTLB hit,
within the limit of 5 cycles. Each pipe accepts one operation per cycle on
hits, so the block sustains two operations per cycle. Operations leave each
pipe in order. The two pipes are not ordered with each other.

Replay
------

``aguP_ready`` is driven from a flop, so it falls one cycle after a miss is
seen, and the pipe can accept one more operation after the miss. Every
accepted operation is therefore held in a replay queue of three entries
until it has passed its DTLB hit check: the operations in A and T, and the
one accepted in the cycle in which a miss is seen. Each entry is
clock-gated. A DTLB miss at T squashes every younger operation. The
pipe sends one lookup to the L2 TLB, writes the refill into its DTLB and
replays the missing operation and all younger ones in order. When the walker
answers with a fault, the fault is written into the queue entry, and the
operation completes with code 7 without a refill.

Translation
===========

Entry format
------------

The DTLB and the L2 TLB hold entries of 128 bits, with the fields in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     -
   * - 1
     - global
     - Matches every ASID.
   * - 17:2
     - ASID
     - Address space of the entry.
   * - 53:18
     - VPN
     - Virtual address bits 47:12.
   * - 89:54
     - PPN
     - Physical address bits 47:12.
   * - 96:90
     - permissions
     - Bits 90 to 96: read, write, user, capability load, capability
       store, dirty, accessed.
   * - 127:97
     - zero
     -

An entry hits when it is valid, its VPN equals the operation's and it is
global or its ASID equals the ASID register. Pages are 4 KB. Virtual
addresses are 48 bits sign-extended and physical addresses 48 bits.

DTLB
----

Each pipe's DTLB has 256 entries in 64 sets of 4 ways, indexed by address
bits 17:12. Two fakeram7_64x256 macros hold the ways: macro a holds ways 0
and 1, macro b ways 2 and 3, with the lower way in bits 127:0. A refill is a
read-modify-write of one macro word, because the macros have no write mask.
The way is chosen by a round-robin counter of the set, held in flops.

L2 TLB
------

The shared L2 TLB has 1,024 entries in 256 sets of 4 ways, indexed by
address bits 19:12, with one fakeram_256x128 macro per way. It takes one
lookup at a time from the two pipes in round-robin order. A hit refills the
requesting pipe. A miss sends one walk to the page walker and holds the L2
TLB until the walk returns, so a second lookup waits (no hit under miss).
The walker's response fills the L2 TLB and refills the pipe. A walker fault
fills nothing and completes the operation with code 7.

The victim way comes from one counter for all sets, which advances on every
fill. A per-set counter would cost 512 flops of the scan budget for a small
gain in hit rate. When two entries of a set match, the lowest way wins. The
ASID and the table root are taken when a lookup is granted and used for its
compare, its walk and the ASID of the filled entry.

A flush of all entries takes 256 cycles, a flush by ASID 768 cycles (read,
compare and write of every set), and a flush by address 3 cycles.

Page walker
-----------

One walk is outstanding at a time. Each walk has a new id, and a response
whose id is not that of the outstanding walk is dropped. After reset the
block sends no walk until ``ptw_idle`` has been seen high, so no response to
a walk from before the reset can match a new walk (see
`Departures from the plan`_).

Capability-load return
======================

Each return path takes the capability loads of one pipe from the L1
(``cldP``) and returns them on ``resP``. The path has four register stages:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - R1
     - Input flops.
   * - R2
     - Base of the loaded capability decompressed from its own address
       field, region check, registered. In R2's cycle the bitmap macro is
       addressed with the line index.
   * - R3
     - Line tag compared while the macro is read. Hit registered.
   * - R4
     - The base's bit selected from the 256-bit word and merged with the
       hit. Output flops drive ``resP_*``.

A load accepted at edge n leaves at edge n + 4, within the limit of 5
cycles. Each path accepts one load per cycle on bitmap hits.

Revocation
----------

The revocable region is a naturally aligned power-of-two block of at most
4 GB, set by a base and a log2 size through the register port. A base ``b``
is in the region when its bits above the size equal the region base's. The
region check is therefore an equality compare and needs no subtractor.

The bitmap in memory holds one bit per 16-byte granule of capability base.
The bit of base ``b`` is granule ``g = (b - region base) / 16``, at byte
``bitmap base + g / 8``, bit ``g mod 8``.

A loaded capability with its tag set and a base in the region whose bit is
set returns with its tag cleared. A capability with its tag clear, or with
a base outside the region, returns unchanged.

Bitmap cache
------------

Each path's bitmap cache is direct mapped, with 64 lines of 256 bits in one
fakeram7_64x256 macro. A line covers 4 KB of bases. The line index is region
offset bits 17:12, the 14-bit line tag is offset bits 31:18, and the tags
and valid bits are held in flops. A miss reads the line through the L2 port
in two 16-byte beats, writes it into the macro and replays the missing load
and all younger ones in order. ``cldP_ready`` is driven from a flop, so each
path holds every accepted load in a queue until it has passed the hit
check. A bitmap flush clears the valid bits.

The queue has four entries: the loads in R1, R2 and R3 and the one accepted
in the cycle in which a miss is seen. Each entry is the input flop of its
load and is clock-gated. A region size below 12 acts as 12 and one above 32
as 32. The bitmap base must be aligned to 16 bytes. ``resP_cap`` is valid
only with ``resP_valid``.

Tag cache
=========

Organization
------------

The tag cache holds one tag per 16 bytes of physical memory. A tag line
holds the 64 tags of 1 KB. The cache has ``TC_WAYS`` ways of 256 sets,
indexed by physical address bits 17:10. Each way has one fakeram_256x64 data
macro and one fakeram7_256x34 tag macro. The tag word holds physical address
bits 47:18 in bits 29:0, valid in bit 30 and dirty in bit 31. The cache is
write-back and write-allocate. The victim is the lowest invalid way, else
the way that one counter for the whole cache names. The counter advances on
every such choice, which saves 256 flops of per-set counters.

The tag table in memory holds the tag line of address bits 47:10 at byte
``tag base + PA[47:10] * 8``. Bit i of the line is the tag of granule i of
the 1 KB.

Ownership
---------

The tag caches of the 64 cores are kept coherent by exclusive ownership of
tag lines. A tag line is valid in at most one tag cache. Every tag-line read
asks the L2 for ownership. To move a line, the L2 probes its owner, which
returns the line with its acknowledgement when it is dirty and invalidates
it. A probe is answered only after every held write-back of that line has
been merged. The block holds one probe at a time, from the handshake until
the L2 has taken its acknowledgement. This departs from the plan, which had
no probe (see `Departures from the plan`_).

Fill tags
---------

The fill bus's first stage S1 looks up the line address of each fill. The
four tags of the 64-byte line leave on the fill-tag lane in the cycle after
the line leaves on ``fbo``. Every place that holds an accepted write-back of
that tag line forwards its known tags to the lookup. On a miss the lane says
pending, the tag line is read, and its tags follow on the update lane once
it has arrived and the held write-backs are merged.

Write-backs and clears
----------------------

The L1 returns the tags of an evicted line whose tags it changed, with a
four-bit known mask. Only known tags are merged. A write-back is taken only
while its tag line is present in this tag cache. For an absent line the
block first reads the line with ownership and then takes the write-back, so
no write-back is held for a line that another core may own. A line leaves
the cache, by eviction, probe or flush, only when nothing pins it: no taken
or granted write-back, no update of its lines waiting on the lane and no
sweep step on it. A refill whose victim is pinned takes the next way.

The write-back buffer has 8 entries of one data line each (line address,
four tags and four known bits). One read-modify-write merges every entry of
a tag line. The entries of the last operation's tag line merge first, so a
probe that waits for a held write-back is served before newer write-backs.
A refill that gives up on a victim pinned by held write-backs names that
line to the buffer, whose next merge takes all of its entries.
The block takes at most one write-back every two cycles. A sweep clear removes the tag from the tag line and
from every held write-back of that line, and is sent to the L1 on the update
lane after every earlier fill-tag message of that line.

Port sharing and fill hold
--------------------------

Each macro is single-ported and has no write mask. Fill lookups take every
cycle they need. Refills, merges, clears and probe invalidations use the
other cycles. The block raises ``l2_fill_hold`` from a flop when writes have
waited too long, when free pending-tracker or write-buffer entries fall to
the L2's stop time plus two, during reset and the initialization walk, and
while a BIST run or a flush needs the fill bus quiet. The L2 has a stop time
of 4 cycles. It sends at most 4 fills from the first cycle in which it sees
``l2_fill_hold`` high, that cycle's fill included.

The write engine runs one operation at a time and picks, highest first:
refills, probes, sweep clears, sweep lookups, write-back grants, merges and
flush steps. A sweep lookup whose tag line is absent asks for the line and
then waits for a refill without the engine, so grants, merges and clears
are served while it waits.

A write-back of a present tag line is taken once the engine has granted its
tag line. With the engine free, ``l1t_wb_valid`` is high for 5 cycles
before ``l1t_wb_ready`` rises (offer, pick, read, decide and merge). Three
operations can go ahead of the grant. A merge that the engine picked in the
cycle of the offer holds the engine for 3 more cycles (decide, merge and
write). A sweep clear and then a sweep lookup take at most 4 cycles each
(pick, decide, merge and write). No further sweep operation can follow,
because the sweep engine sends its next lookup only after the response to
the last one, and its next clear only after an L2 read. With no fill
lookup, refill, probe or tag-cache flush in the way, ``l1t_wb_ready`` not
held by reset, initialization or a BIST run, a free write-back buffer entry
and space on the update lane, ``l1t_wb_valid`` is therefore high for at
most 16 cycles before ``l1t_wb_ready`` rises.

Fill bus
========

The fill bus enters at ``fbi_valid`` and ``fbi_data[575:0]`` on the south
edge and leaves at ``fbo_valid`` and ``fbo_data[575:0]`` on the north edge,
two cycles later. Bits 511:0 are the line's data, bits 553:512 its physical
address bits 47:6, and bits 575:554 are passed through unread. Stage S1 sits
next to the south pins and stage S2 next to the north pins. Their data flops
are clock-gated on valid. The bus has no stall.

Sweep
=====

A sweep clears the tags of revoked capabilities over a physical address
range. It is started through the register port. For each tag set in the
range, the engine reads the 16-byte capability through the L2 port,
decompresses its base with its own decompressor and, if the base is in the
region, reads the bitmap beat that holds its bit. A set bit clears the tag
in the tag cache and in the L1. The status register reports progress and
the number of tags cleared.

Before it starts a sweep, software must write the range back from every L1,
and no core may store to the range until the sweep status reports
completion. A capability stored into the range during a sweep could
otherwise lose its tag.

The engine handles one tagged granule at a time, in ascending order, at
about 20 cycles a granule with an L2 latency of 1 to 12 cycles. It keeps
one 128-bit bitmap beat and its region offset, so consecutive bases in one
beat need one read. The cleared count is zeroed at the start, saturates at
2^32 - 1 and is final when the busy bit falls. The busy bit falls only once
the L1 has taken the last clear. An empty or reversed range ends at once
with a count of zero.

L2 port
=======

Four clients share the L2 request channel: the tag cache, the two return
paths and the sweep engine, numbered 0 to 3. The port grants them in
round-robin order and drives the request from a register, so it passes at
most one request every two cycles. The request id is the client number in
bits 4:3 and the client's own tag in bits 2:0. A fill is routed by its id to
its client through a register, one cycle after the L2 handshake. Each
client accepts every fill of a tag that it has outstanding and drops any
other. After reset the port sends nothing until ``l2_idle`` has been seen
high.

The request rate suffices because requests come from misses only. The fill
stress run of the bench needs about 0.11 requests per cycle.

Registers
=========

The register port holds the registers in the next table. Each is 64 bits
wide. An unmapped address reads zero and ignores writes, and is still
acknowledged. Write-only registers, and bits outside a register's field,
read zero.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - R
     - 0x444d4d55 in bits 63:32, version 1 in bits 31:16, ``TC_WAYS`` in
       bits 15:8, macro count in bits 7:0.
   * - 0x01
     - STATUS
     - R
     - Bit 0 initialization busy, bit 1 sweep busy, bit 2 BIST busy,
       bit 3 BIST done, bit 4 BIST pass.
   * - 0x02
     - ASID
     - RW
     - Bits 15:0.
   * - 0x03
     - PT_ROOT
     - RW
     - PPN of the page-table root, bits 35:0.
   * - 0x04
     - TAG_BASE
     - RW
     - Physical base of the tag table, bits 47:0. Bits 2:0 are ignored.
   * - 0x05
     - BITMAP_BASE
     - RW
     - Physical base of the revocation bitmap, bits 47:0.
   * - 0x06
     - REGION_BASE
     - RW
     - Virtual base of the revocable region, bits 63:0. Bits below the
       region size are ignored.
   * - 0x07
     - REGION_SIZE
     - RW
     - Log2 of the region size in bytes, bits 5:0, from 12 to 32.
   * - 0x08
     - SWEEP_START
     - RW
     - First physical address of the sweep, bits 47:0. Bits 3:0 are
       ignored.
   * - 0x09
     - SWEEP_END
     - RW
     - Physical address after the sweep's range, bits 47:0. Bits 3:0 are
       ignored, so the sweep covers granules SWEEP_START / 16 up to
       SWEEP_END / 16, that one excluded.
   * - 0x0a
     - SWEEP_CTRL
     - RW
     - Write bit 0 to start. Read bit 0 busy, bits 63:32 tags cleared.
       A start during a BIST run or an initialization walk waits for
       the release and reads as busy meanwhile. Bits 63:32 keep the
       previous sweep's count until the sweep begins.
   * - 0x0b
     - TLB_FLUSH_ALL
     - W
     - Invalidate every DTLB and L2 TLB entry.
   * - 0x0c
     - TLB_FLUSH_ASID
     - W
     - Invalidate the non-global entries of the ASID in bits 15:0.
   * - 0x0d
     - TLB_FLUSH_VA
     - W
     - Invalidate the entries of the page of bits 47:12, for every ASID.
   * - 0x0e
     - BM_FLUSH
     - W
     - Invalidate both bitmap caches.
   * - 0x0f
     - TC_FLUSH
     - W
     - Write back and invalidate the tag cache. Acknowledged after a
       running sweep has completed.
   * - 0x10
     - BIST_CTRL
     - RW
     - Write bit 0 to start. Read bit 0 busy, bit 1 done, bit 2 pass.
   * - 0x11
     - BIST_FAIL
     - R
     - One fail bit per macro, numbered as in `Units`_.

Every register resets to zero, so software writes the configuration after
each reset. TAG_BASE is the exception: it keeps its value through a reset
of the block alone, because the tag-line reads and probe acknowledgements
owed from before the reset may leave before software writes it, and only a
power-on reset clears it. ``reg_rdata`` is valid only with ``reg_ack``. A write of
SWEEP_START or SWEEP_END while a sweep runs or waits to start is ignored,
and so is a sweep start. BITMAP_BASE and the region registers must not change during a sweep,
and a change must be followed by BM_FLUSH.

A write of ASID or PT_ROOT, and every flush, drains what it concerns. A
write of ASID or PT_ROOT and a TLB flush wait for the operations and the
walk in flight, BM_FLUSH for the loads and their bitmap refills, and
TC_FLUSH for the tag cache, a running sweep and the L2 port. Meanwhile the
first two hold ``aguP_ready`` low, BM_FLUSH holds ``cldP_ready`` low, and
TC_FLUSH raises the fill hold and holds ``l1t_wb_ready`` low. Each is
acknowledged once it has taken effect. Operations accepted after the
acknowledgement see the new value.

Reset and initialization
========================

``rst_n`` is synchronous and active low. Only control state is reset.
Datapath flops are not. A reset of the block alone holds ``rst_n`` low for
5 to 15 cycles. It leaves alone the state that the L1 and the L2, which are
not reset, wait on: the fill-bus stages and the fill-tag lane, the pending
tracker's tag lines and waiting masks, the update lane and the probe
register. A reset of 16 cycles or more is taken as a power-on reset and also
clears the tracker, the update lane and the probe register.

After reset, and after every BIST run, an initialization walk writes zeros
into every word of every macro through the BIST collars (256 cycles) and
clears every valid flop but those kept for the L1 and the L2. From the first edge that samples ``rst_n`` low
until the walk ends, every ready output is low and ``l2_fill_hold`` is high.
A transfer at that edge is taken before the reset acts. The register port
answers during the walk. The L2 must not send a fill while ``rst_n`` is
low. After the walk the block sends no L2 request until ``l2_idle`` has been
seen high, and no walk until ``ptw_idle`` has been seen high.

A reset discards the tag cache, dirty lines included. The tag table in
memory is then stale for every line that was dirty. Software that resets
the block alone must treat the tags of the lines it had changed as lost, and
clear them in memory or rewrite the capabilities. A fill lookup in the
cycles after the reset acts reads no macro and reports pending. Each tracker
entry sends its tag-line read again once ``l2_idle`` has been seen, and the
refill gives every waiting line its update. A probe held in the probe
register, or answered but not yet taken by the L2, is answered again after
the walk. The L2 port drops every fill that arrives before ``l2_idle`` has
been seen high, since it can only answer a request from before the reset.

Memory BIST and scan
====================

BIST
----

Each macro sits in a wrapper of its type that holds the BIST collar: a mux
on address, write data, write enable and chip enable, and a comparator on
read data with a sticky fail flop. One March C- controller runs all 14
macros in parallel over 256 addresses. The 64-word macros ignore addresses
64 and up. It runs the sequence up-or-down w0, up r0 w1, up r1 w0, down r0
w1, down r1 w0, up-or-down r0, with a solid and a checkerboard background.

A run is started by a rising edge of the ``bist_start`` pin or by a write
of BIST_CTRL, which is acknowledged at once. A start while a run is pending
or running is ignored. A start during a register write that drains is
taken once the write has been acknowledged. Both starts run one sequence.
The block raises ``l2_fill_hold`` and waits the L2's stop time, drops the
``agu``, ``cld`` and ``l1t_wb`` readies, lets refills and loads in flight
finish, writes back and invalidates the tag cache, runs March C-, runs the
initialization walk and releases. A sweep running at the start completes
before the tag cache is written back. A sweep started while a run is
pending or running waits until the release and then runs in full, and
SWEEP_CTRL reads busy from the start until it has completed. A run keeps the configuration registers
(ASID to SWEEP_END) and the sweep count in SWEEP_CTRL. ``bist_done`` and
``bist_fail`` report the result, and BIST_CTRL and BIST_FAIL hold it until
the next start. The engine takes 5,378 cycles: 5,120 March operations, two
idle cycles at the background changes and the 256-cycle walk. From start to
``bist_done`` the bench measures 7,557 cycles with 14 macros (run
S15, ``test=bist_reg``), against the limit of 50,000.

Scan
----

Flops are replaced by scan flops after synthesis and stitched into at most
16 chains of at most 800 flops by placement. ``test_mode`` makes the clock
gates transparent and ``scan_en`` selects shift. The scan ports stand in the
RTL with ``scan_out`` tied low until insertion.

While ``test_mode`` is high every clock gate is open, so gated registers load
in every cycle. The block's function is then not defined, and ``test_mode``
must be low in functional use and during BIST. It may be raised only while
the block is idle. A sufficient sequence is to offer no AGU, capability-load,
L1 write-back or fill traffic, let probes finish, write TC_FLUSH and wait
for its acknowledgement, which comes after a running sweep has completed
and the tag cache and the L2 port have drained. Otherwise a write-back that
the tag cache holds can be written into two ways of one set. After
``test_mode`` falls, the gated state holds what it last loaded, so the
block gets a power-on reset, with ``rst_n`` low for at least 16 cycles,
before functional use. The bench crosses a ``test_mode``
stretch without a reset only in ``test=fill_stress``, which checks the
fill-bus stages alone.

Floorplan and clocking
======================

Outline
-------

The core is a rectangle 3:2 wide east-west, sized for 53% starting
utilization. Utilization is standard cells plus macros over the core area,
counted on the netlist that placement starts from, with scan flops in and
taps, buffers, clock tree and fill out. With 14 macros (17,109 um2) and
about 9,400 um2 of standard cells, the core is about 273 x 182 um.

Placement of units
------------------

The floorplan follows the data flow. Both pipes enter from the west, so
the west band (20% of the width) holds their front ends, the register port
and the BIST controller, pipe 0 north and pipe 1 south. The DTLB column
east of it holds each pipe's DTLB pair flush with its edge, the two macros
facing across a channel that holds the way compare, and the two bitmap
macros between the pairs. The fill-bus corridor, 31.6 um wide, runs the
full height east of the DTLB column with no macro in it. S1 sits at its
south end and S2 at its north end. East of the corridor the L2 TLB's four
ways stand in two facing pairs flush with the north-east corner, and the
tag cache's data and tag macros face each other flush with the south-east
corner. The tag cache's two data macros stand in one column and its two
tag macros in the other, each column with its two macros 2.016 um apart
(the 2 um macro halo on the 48 nm grid), so that the lowest pin of the
upper macro can be reached outside the lower macro's blockage. The logic
column beside the corridor holds the tag-cache control, the L2 port, the
walker interface and the sweep engine.

Every macro has its pins on one edge (M4), which faces a logic channel. A
channel is wide enough for five hold buffers on each macro input and the
flops of its outputs: 18.6 um between the DTLB macros and 12.0 um at the
L2 TLB and the tag cache.

Pins
----

Pins lie on the edge of their interface. None is on the east edge. On the
west edge, from north to south: ``agu0``, ``res0``, the register requests,
``clk`` and ``rst_n`` at the middle, the register responses, ``res1`` and
``agu1``. On the north edge, from west to east: ``l1a0``, ``cld0``,
``l1a1``, ``cld1``, ``fbo`` within the corridor, then ``l1t``. On the south
edge, from west to east: the test pins, ``fbi`` within the corridor, then
``ptw`` and ``l2`` beside the walker and L2-port logic. Each ``fbi`` bit sits
under its ``fbo`` bit. The order of every pin is written to
flow/pin_order.txt, and the flow stops when the placed pins differ from it.

Power grid
----------

M1 and M2 carry the standard-cell rails. Straps run on M5 (vertical,
0.12 um at 5.4 um), M6 (horizontal, 0.16 um at 5.4 um) and M7 (vertical,
0.544 um at 21.76 um), since M6 and M8 both run horizontally and join only
through M7. M8 and M9 form a mesh of 1.6 um straps at 10.8 um, and the
block's supply pins are on M9. Macros join the grid from M5 over their M4
pins. Signals use M1 to M7.

Clock
-----

The clock enters at the middle of the west edge. Clock wires are estimated
on M5. The tree builder makes leaf clusters of at most 16 flops within
25 um, with BUFx24 at the root and BUFx12f below it. It gives the 198 clock
gates a branch of their own and delays the ungated registers' branch to
match it. Six steps follow the tree, in flow/cts_post.tcl.

1. The constraints are read again, because port budgets count from the
   registers' mean clock arrival, which exists only now.
2. The gated registers' lead over the ungated ones is measured and
   reported (flow/cts_gates.tcl). No buffers are chained ahead of the
   gates' branch: step 4 delays early leaves one by one, but nothing makes
   a late family earlier. On run C7 a chain of one buffer (for a lead of
   20.2 ps) left whole gated families 26 to 38 ps late; on the same tree
   without it (trial K3) the register skew was 54.5 ps at SS and 51.5 ps at
   FF on placement parasitics, against 59.0 and 67.9 ps with it.
3. Leaves behind a clock gate are regrouped (flow/cts_branches.tcl). The
   tree builder clusters a gate's registers as one group, and on run F1 the
   43 register-port flops of the control unit hung on one leaf net that
   spanned the block (104.4 ps of clock slew at TT). Where a gate's widest
   leaf spans over 40 um (half perimeter of its flops), each of its flops
   joins the nearest of the gate's leaf buffers, at most 16 flops or an
   even share to a leaf, and each leaf buffer moves to its flops' centroid
   when they lie on average over 10 um away. A leaf still wider than 40 um
   is cut in two at the median of its longer side, and each half again, up
   to six levels deep (at most 64 leaves from one). The new half gets a
   buffer of the same cell fed from the same net, so every register keeps
   the same number of buffer stages. A flop never leaves its clock gate's
   leaves, and the stage reports the widest leaf before and after. The
   limit is the clock-pin slew that sign-off allows, 60 ps at the typical
   corner. Then every leaf buffer, in every family, whose flops lie on
   average over 10 um away moves to their centroid, with the tree
   builder's dummy load on its net, unless the centroid lies on a macro.
   A centroid in a halo or in the gap between stacked macros is moved by
   detailed placement to the nearest row. On run S3 one leaf buffer of
   u_ret1's queue stood about 30 um from its 12 flops, and their clock
   pins reached 71.6 ps of slew at TT.
4. Leaves and branches are moved toward the registers' mean arrival
   (flow/cts_branches.tcl). Flops hung on an ungated branch net beside leaf
   buffers join the nearest leaf net on that same net. A late branch
   buffer whose loads lie on average over 40 um away moves to their
   centroid. Leaves come next, each within its own family: the nets from
   its clock gate's output down for a gated leaf, the ungated tree for the
   rest. On run S3 the leaves of u_ret1's result gate arrived from 38 ps
   before to 50 ps after the mean at the slow corner, and four ungated
   leaves 32 to 46 ps before it. In four rounds, a leaf whose flops lie
   over 15 ps after the mean is hung on the net of its family, driven by a
   tree buffer, whose pin within 40 um brings it nearest the mean; a net
   takes at most four moved leaves a round. A clock gate's own output
   does not serve, since the gate is a weak driver. Then early leaves get
   up to three delay buffers (BUFx12f, about 20 ps each at SS) on their
   own input net: up to the mean for an ungated leaf, up to the family's
   latest leaf for a gated one. Last, in four rounds, each clock gate or
   last-level branch buffer whose registers lie over 15 ps from the mean
   is hung, with up to three delay buffers, on the ungated tree net that
   brings them nearest the mean. A net qualifies when one of its pins lies
   within 40 um, and the branch's own net qualifies with at least one
   delay buffer. Only nets of the ungated tree serve as taps for a branch,
   and only nets of its own family for a leaf, so no register changes its
   clock gate. A buffer whose target point lies on a macro stays where it
   is. The branch rounds were added after the routed database of run F1,
   whose register skew is 101.5 ps at the slow corner, and the leaf steps
   after run S3.
5. Each scan chain is restitched one leaf clock net at a time (BIST and scan
   plan, Scan). This comes after the leaves are final, because a chain
   stitched before the regroup crosses leaves and needs hold cells on its
   scan inputs (1,440 on a trial database against 687 on run C3).
6. The SRAM clock pins, held off the tree while it is built, are hung on it,
   each through its own BUFx8 fed from the net of the ungated tree whose
   arrival puts the pin nearest its target. No SRAM clock passes a clock
   gate. The DTLB, L2 TLB and tag-cache macros are
   targeted 50 ps before the registers' mean late arrival at the slow
   corner, since their inputs have about 1 ns of setup slack and need 50 ps
   of hold. The bitmap macros, whose read word feeds a 256:1 select, are
   targeted at the mean. The early clocks serve the hold of the macro
   inputs, so the block is accepted on that hold rather than on the 50 ps:
   every macro input meets setup and hold at the slow and fast corners,
   hold cells stand in front of at most 1% of the macro input pins, each
   early macro is clocked 10 to 80 ps before the registers' mean and each
   bitmap macro within 40 ps of it, at both corners (``make clock-check``,
   ``make macro-inputs``). On the routed database of run F3 the early
   macros were clocked 17.9 to 55.4 ps before the mean and the bitmaps
   32.3 ps before to 21.7 ps after it (``make clock-check``); the early
   macros' inputs kept at least 52.0 ps of setup at SS and 4.7 ps of hold
   at FF, and 3 hold cells stood in front of the 2,372 macro inputs, all
   at the bitmap of u_ret1. The windows that applied up to run F3, 50 +-
   30 ps early and the bitmaps at 0 +- 30 ps, were missed by 2.1 ps at FF
   by the DTLB macro A of pipe 0 and by 2.3 ps at SS by the bitmap of
   u_ret0, with no effect on either macro's input timing.

Hold is then repaired with the kit's hold cells, at a margin of 5 ps over
the 10 ps hold uncertainty. Run C3 needed 2,926 hold cells, none of them in
front of a macro pin alone. The early macros came 14 to 58 ps before the
mean at the slow corner and 7 to 40 ps before it at the fast corner (runs
record C1 to C3), so the 50 ps target is met for the DTLB of pipe 0 alone.

Port budgets of the specification
---------------------------------

The requirements give the budgets of the functional interfaces. The
specification sets the others. The test pins in every mode, and every port
in scan shift, have 40% of the period on each side, because the chip's test
controller drives and samples them from flops. ``rst_n`` has 500 ps in the
functional and BIST modes, because it comes from a flop of the core's reset
controller. ``bist_start`` is synchronous to ``clk``. Every input is driven
by a BUFx4 cell, and every output carries 4 fF.

Departures from the plan
========================

The table below lists every place where this specification departs from the
architecture plan, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Tag lines held with exclusive ownership, with a probe channel from
       the L2 and a probe acknowledgement.
     - The 64 tag caches were not coherent. A stale tag could make plain
       data a valid capability, and two dirty copies of one tag line could
       overwrite each other.
   * - Walker and L2 requests wait after reset for ``ptw_idle`` and
       ``l2_idle``. No reset-epoch bit is kept.
     - A one-bit epoch accepts an old response after two resets.
   * - ``l2_fill_hold`` is high from reset until the initialization walk
       ends, and the L2 sends no fill during reset.
     - A fill during the walk could return stale or random tags, and a fill
       during reset would be lost.
   * - Operations carry a privilege bit (``aguP_user``).
     - The user page bit could not be checked otherwise.
   * - An access that crosses a 4 KB page faults with code 5.
     - The block translates one page per operation.
   * - The sweep's precondition forbids stores to the range until the sweep
       completes.
     - A capability stored during a sweep could lose its tag.
   * - Two tag-cache ways (14 macros) instead of the planned four.
     - The block was 31% over the planned cells at its first synthesis, and
       each way costs about 1,100 cells. The rate is unchanged.
   * - ``test_mode`` is raised only while the block is idle.
     - With every clock gate open, a held write-back could be written into
       two ways of a set.
