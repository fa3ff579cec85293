# ============================================================================
# dmmu_model.py  Reference model of the data translation unit
# ============================================================================

MASK64 = (1 << 64) - 1
MASK65 = (1 << 65) - 1
MASK48 = (1 << 48) - 1

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
CAP_MW = 14
CAP_MAX_E = 50
MANTISSA_MASK = (1 << CAP_MW) - 1

CAP_B_LSB = 64
CAP_T_LSB = 78
CAP_E_LSB = 92
CAP_SEALED = 98
CAP_PERM_LSB = 99
CAP_TAG = 128

PERM_LOAD = 0
PERM_STORE = 1
PERM_LOAD_CAP = 2
PERM_STORE_CAP = 3

KIND_LOAD = 0
KIND_STORE = 1
KIND_CAP_LOAD = 2
KIND_CAP_STORE = 3

FAULT_NONE = 0
FAULT_TAG = 1
FAULT_SEAL = 2
FAULT_CAP_PERM = 3
FAULT_BOUNDS = 4
FAULT_ALIGN = 5
FAULT_CANONICAL = 6
FAULT_PAGE = 7
FAULT_PAGE_PERM = 8

PTE_R = 0
PTE_W = 1
PTE_U = 2
PTE_CL = 3
PTE_CS = 4
PTE_D = 5
PTE_A = 6
PTE_ALL = 0x7F

TE_VALID = 0
TE_GLOBAL = 1
TE_ASID_LSB = 2
TE_VPN_LSB = 18
TE_PPN_LSB = 54
TE_PERM_LSB = 90

DTLB_SETS = 64
TLB_WAYS = 4
L2TLB_SETS = 256
BITMAP_LINES = 64
TC_SETS = 256
TC_WAYS = 4
L2_STOP_CYCLES = 4


def bit(value, index):
    return (value >> index) & 1


# ----------------------------------------------------------------------------
# Capability fields
# ----------------------------------------------------------------------------
def make_cap(address, bottom, top, exponent, perms=0xF, sealed=0, tag=1, reserved=0):
    """Build a 129-bit capability from its fields."""
    cap = address & MASK64
    cap |= (bottom & MANTISSA_MASK) << CAP_B_LSB
    cap |= (top & MANTISSA_MASK) << CAP_T_LSB
    cap |= (exponent & 0x3F) << CAP_E_LSB
    cap |= (sealed & 1) << CAP_SEALED
    cap |= (perms & 0xFF) << CAP_PERM_LSB
    cap |= (reserved & ((1 << 21) - 1)) << 107
    cap |= (tag & 1) << CAP_TAG
    return cap


def cap_fields(cap):
    return {
        "address": cap & MASK64,
        "bottom": (cap >> CAP_B_LSB) & MANTISSA_MASK,
        "top": (cap >> CAP_T_LSB) & MANTISSA_MASK,
        "exponent": (cap >> CAP_E_LSB) & 0x3F,
        "sealed": bit(cap, CAP_SEALED),
        "perms": (cap >> CAP_PERM_LSB) & 0xFF,
        "tag": bit(cap, CAP_TAG),
    }


# ----------------------------------------------------------------------------
# Decompression, bit exact with the specification
# ----------------------------------------------------------------------------
def decode(cap):
    """Return (base, top): base 64 bits, top 65 bits."""
    address = cap & MASK64
    bottom = (cap >> CAP_B_LSB) & MANTISSA_MASK
    top_field = (cap >> CAP_T_LSB) & MANTISSA_MASK
    exponent = min((cap >> CAP_E_LSB) & 0x3F, CAP_MAX_E)

    address_middle = (address >> exponent) & MANTISSA_MASK
    limit = ((bottom >> 11) - 1) & 7
    address_high = (address_middle >> 11) < limit
    bottom_high = (bottom >> 11) < limit
    top_high = (top_field >> 11) < limit

    unit = 1 << (exponent + CAP_MW)
    address_upper = address & (~(unit - 1) & MASK65)

    def correction(field_high):
        if field_high and not address_high:
            return 1
        if address_high and not field_high:
            return -1
        return 0

    base_upper = (address_upper + correction(bottom_high) * unit) & MASK65
    top_upper = (address_upper + correction(top_high) * unit) & MASK65
    base = (base_upper | (bottom << exponent)) & MASK64
    top = top_upper | (top_field << exponent)
    return base, top


def encode(base, top, address, perms=0xF, sealed=0, tag=1):
    """Smallest-exponent capability whose bounds decode to [base, top) at address, or None."""
    for exponent in range(0, CAP_MAX_E + 1):
        step = 1 << exponent
        if base % step or top % step:
            continue
        cap = make_cap(address, base >> exponent, top >> exponent, exponent, perms, sealed, tag)
        if decode(cap) == (base, top):
            return cap
    return None


# ----------------------------------------------------------------------------
# Operation check
# ----------------------------------------------------------------------------
def canonical(address):
    upper = (address >> 47) & ((1 << 17) - 1)
    return upper == 0 or upper == (1 << 17) - 1


def cap_fault(kind, size, cap, address):
    """Fault codes 1 to 6, which need no translation; 0 when the capability allows the access."""
    fields = cap_fields(cap)
    perms = fields["perms"]
    if not fields["tag"]:
        return FAULT_TAG
    if fields["sealed"]:
        return FAULT_SEAL
    needed = {
        KIND_LOAD: (1 << PERM_LOAD),
        KIND_STORE: (1 << PERM_STORE),
        KIND_CAP_LOAD: (1 << PERM_LOAD) | (1 << PERM_LOAD_CAP),
        KIND_CAP_STORE: (1 << PERM_STORE) | (1 << PERM_STORE_CAP),
    }[kind]
    if perms & needed != needed:
        return FAULT_CAP_PERM
    base, top = decode(cap)
    length = 1 << size
    if not (base <= address and address + length <= top):
        return FAULT_BOUNDS
    if size > 4:
        return FAULT_ALIGN
    if kind in (KIND_CAP_LOAD, KIND_CAP_STORE) and (size != 4 or address & 0xF):
        return FAULT_ALIGN
    if (address & 0xFFF) + length > 4096:
        return FAULT_ALIGN
    if not canonical(address):
        return FAULT_CANONICAL
    return FAULT_NONE


def page_perm_fault(kind, user, perm):
    """FAULT_PAGE_PERM or 0 from the entry's permissions R W U CL CS D A."""
    if not bit(perm, PTE_A):
        return FAULT_PAGE_PERM
    if kind in (KIND_LOAD, KIND_CAP_LOAD) and not bit(perm, PTE_R):
        return FAULT_PAGE_PERM
    if kind in (KIND_STORE, KIND_CAP_STORE) and not (bit(perm, PTE_W) and bit(perm, PTE_D)):
        return FAULT_PAGE_PERM
    if kind == KIND_CAP_LOAD and not bit(perm, PTE_CL):
        return FAULT_PAGE_PERM
    if kind == KIND_CAP_STORE and not bit(perm, PTE_CS):
        return FAULT_PAGE_PERM
    if user and not bit(perm, PTE_U):
        return FAULT_PAGE_PERM
    return FAULT_NONE


def vpn_of(address):
    return (address >> 12) & ((1 << 36) - 1)


# ----------------------------------------------------------------------------
# Page table and walker
# ----------------------------------------------------------------------------
class PageEntry:
    def __init__(self, vpn, asid, ppn, perm, is_global=0, fault=0, ppn_alternate=None, slow=0):
        self.vpn = vpn
        self.asid = asid
        self.ppn = [ppn, ppn if ppn_alternate is None else ppn_alternate]
        self.perm = perm
        self.is_global = is_global
        self.fault = fault
        self.remappable = ppn_alternate is not None
        self.slow = slow
        self.alternate = 0

    def current_ppn(self):
        return self.ppn[self.alternate]


class PageTable:
    """The walker's view: a global entry serves every ASID, others one ASID."""

    def __init__(self):
        self.entries = {}

    def add(self, entry):
        key = (None if entry.is_global else entry.asid, entry.vpn)
        assert key not in self.entries
        assert (None, entry.vpn) not in self.entries
        self.entries[key] = entry
        return entry

    def lookup(self, vpn, asid):
        entry = self.entries.get((None, vpn))
        if entry is None:
            entry = self.entries.get((asid, vpn))
        return entry

    def walk(self, vpn, asid):
        """Walker answer: (fault, ppn, perm, global)."""
        entry = self.lookup(vpn, asid)
        if entry is None or entry.fault:
            return 1, 0, 0, 0
        return 0, entry.current_ppn(), entry.perm, entry.is_global

    def flush(self, kind, asid=0, vpn=0):
        """Switch remappable entries that a TLB flush covers to their other PPN."""
        for entry in self.entries.values():
            if not entry.remappable:
                continue
            if kind == "all":
                covered = True
            elif kind == "asid":
                covered = (not entry.is_global) and entry.asid == asid
            else:
                covered = entry.vpn == vpn
            if covered:
                entry.alternate ^= 1


def translation_entry(vpn, asid, ppn, perm, is_global):
    """128-bit DTLB and L2 TLB entry."""
    entry = 1 << TE_VALID
    entry |= (is_global & 1) << TE_GLOBAL
    entry |= (asid & 0xFFFF) << TE_ASID_LSB
    entry |= (vpn & ((1 << 36) - 1)) << TE_VPN_LSB
    entry |= (ppn & ((1 << 36) - 1)) << TE_PPN_LSB
    entry |= (perm & PTE_ALL) << TE_PERM_LSB
    return entry


def check_operation(kind, size, user, cap, address, table, asid):
    """Return (fault, physical address) for one operation."""
    fault = cap_fault(kind, size, cap, address)
    if fault:
        return fault, 0
    walk_fault, ppn, perm, _ = table.walk(vpn_of(address), asid)
    if walk_fault:
        return FAULT_PAGE, 0
    fault = page_perm_fault(kind, user, perm)
    if fault:
        return fault, 0
    return FAULT_NONE, ((ppn << 12) | (address & 0xFFF)) & MASK48


# ----------------------------------------------------------------------------
# Translation caches
# ----------------------------------------------------------------------------
class SetAssociative:
    """Sets of ways with a per-set round-robin victim pointer, as the DTLB and L2 TLB."""

    def __init__(self, sets, ways, index_of):
        self.sets = [[None] * ways for _ in range(sets)]
        self.victim = [0] * sets
        self.index_of = index_of

    def lookup(self, vpn, asid):
        for entry in self.sets[self.index_of(vpn)]:
            if entry is not None and entry[0] == vpn and (entry[3] or entry[1] == asid):
                return entry
        return None

    def fill(self, vpn, asid, ppn, perm, is_global):
        index = self.index_of(vpn)
        self.sets[index][self.victim[index]] = (vpn, asid, ppn, is_global, perm)
        self.victim[index] = (self.victim[index] + 1) % len(self.sets[index])

    def flush(self, kind, asid=0, vpn=0):
        for ways in self.sets:
            for way, entry in enumerate(ways):
                if entry is None:
                    continue
                if kind == "all" or (kind == "asid" and not entry[3] and entry[1] == asid) or (kind == "va" and entry[0] == vpn):
                    ways[way] = None


class Translator:
    """Two DTLB copies, the shared L2 TLB and the walker, in program order."""

    def __init__(self, table):
        self.table = table
        self.dtlb = [SetAssociative(DTLB_SETS, TLB_WAYS, lambda vpn: vpn & 0x3F) for _ in range(2)]
        self.l2tlb = SetAssociative(L2TLB_SETS, TLB_WAYS, lambda vpn: vpn & 0xFF)
        self.walks = 0

    def translate(self, pipe, vpn, asid):
        """Return (level, fault, ppn, perm): level is 'dtlb', 'l2tlb' or 'walk'."""
        entry = self.dtlb[pipe].lookup(vpn, asid)
        if entry is not None:
            return "dtlb", 0, entry[2], entry[4]
        entry = self.l2tlb.lookup(vpn, asid)
        if entry is not None:
            self.dtlb[pipe].fill(vpn, entry[1], entry[2], entry[4], entry[3])
            return "l2tlb", 0, entry[2], entry[4]
        self.walks += 1
        fault, ppn, perm, is_global = self.table.walk(vpn, asid)
        if fault:
            return "walk", 1, 0, 0
        self.l2tlb.fill(vpn, asid, ppn, perm, is_global)
        self.dtlb[pipe].fill(vpn, asid, ppn, perm, is_global)
        return "walk", 0, ppn, perm

    def flush(self, kind, asid=0, vpn=0):
        for copy in self.dtlb:
            copy.flush(kind, asid, vpn)
        self.l2tlb.flush(kind, asid, vpn)


# ----------------------------------------------------------------------------
# Revocation
# ----------------------------------------------------------------------------
def in_region(base, region_base, region_size):
    return (base >> region_size) == (region_base >> region_size)


class Memory:
    """Byte-addressed backing store of the L2 for the bitmap and capability data."""

    def __init__(self):
        self.bytes = {}

    def read_byte(self, address):
        return self.bytes.get(address, 0)

    def write_byte(self, address, value):
        self.bytes[address] = value & 0xFF

    def read_beat(self, beat_address):
        value = 0
        for offset in range(16):
            value |= self.read_byte(beat_address * 16 + offset) << (8 * offset)
        return value

    def write_beat(self, beat_address, value, mask=0xFFFF):
        for offset in range(16):
            if bit(mask, offset):
                self.write_byte(beat_address * 16 + offset, value >> (8 * offset))


def bitmap_granule(base, region_base, region_size):
    offset = (base - region_base) & ((1 << region_size) - 1)
    return offset >> 4


def bitmap_bit(memory, bitmap_base, granule):
    return bit(memory.read_byte(bitmap_base + granule // 8), granule % 8)


def set_bitmap_bit(memory, bitmap_base, granule, value):
    address = bitmap_base + granule // 8
    byte = memory.read_byte(address)
    byte = (byte | (1 << (granule % 8))) if value else (byte & ~(1 << (granule % 8)))
    memory.write_byte(address, byte)


def revoke(cap, region_base, region_size, bitmap_base, memory):
    """Capability-load result: the tag is cleared when the base's bitmap bit is set."""
    if not bit(cap, CAP_TAG):
        return cap
    base, _ = decode(cap & ((1 << 128) - 1))
    if not in_region(base, region_base, region_size):
        return cap
    if bitmap_bit(memory, bitmap_base, bitmap_granule(base, region_base, region_size)):
        return cap & ~(1 << CAP_TAG)
    return cap


class BitmapCache:
    """Direct-mapped bitmap cache of one return path: 64 lines of 4 KB of bases."""

    def __init__(self):
        self.lines = [None] * BITMAP_LINES

    def access(self, base, region_base, region_size):
        """Return True on a hit; a miss fills the line."""
        offset = (base - region_base) & ((1 << region_size) - 1)
        index = (offset >> 12) & 0x3F
        line_tag = (offset >> 18) & 0x3FFF
        hit = self.lines[index] == line_tag
        self.lines[index] = line_tag
        return hit

    def flush(self):
        self.lines = [None] * BITMAP_LINES


# ----------------------------------------------------------------------------
# Tag table and tag cache
# ----------------------------------------------------------------------------
def mix64(value):
    value &= MASK64
    value = (value * 0x9E3779B97F4A7C15) & MASK64
    value ^= value >> 29
    value = (value * 0xBF58476D1CE4E5B9) & MASK64
    value ^= value >> 32
    return value


def tag_line_default(index):
    """Tag-table contents of a tag line that no test case sets: a fixed hash of its index."""
    return mix64(index ^ 0x5DEECE66D)


def bitmap_default_byte(address):
    """Bitmap byte outside the loaded bitmap: a fixed hash of its 8-byte word address."""
    return (mix64((address >> 3) ^ 0xB17A5) >> (8 * (address & 7))) & 0xFF


class BitmapMemory(Memory):
    """Memory whose bytes outside [loaded_start, loaded_end) that no test case sets read as the default bitmap."""

    def __init__(self, loaded_start, loaded_end):
        super().__init__()
        self.loaded_start = loaded_start
        self.loaded_end = loaded_end

    def read_byte(self, address):
        if address in self.bytes:
            return self.bytes[address]
        if self.loaded_start <= address < self.loaded_end:
            return 0
        return bitmap_default_byte(address)


def tag_line_index(physical_address):
    return (physical_address >> 10) & ((1 << 38) - 1)


def tag_line_address(tag_base, index):
    """Byte address of a tag line in the tag table."""
    return (tag_base + index * 8) & MASK48


def line_tags(tag_line, line):
    """The four tags of 64-byte line PA[47:6] in its tag line; bit i is granule i of the line."""
    return (tag_line >> ((line & 0xF) * 4)) & 0xF


def merge_tags(tags, written, known):
    """Merge a write-back: only the known tags replace the held ones."""
    return (tags & ~known) | (written & known)


class TagTable:
    """The tag table as the system sees it: memory with every accepted write-back merged."""

    def __init__(self):
        self.lines = {}

    def line(self, index):
        return self.lines.get(index, tag_line_default(index))

    def set_line(self, index, value):
        self.lines[index] = value & MASK64

    def fill_tags(self, line):
        return line_tags(self.line(line >> 4), line)

    def write_back(self, line, tags, known):
        index = line >> 4
        shift = (line & 0xF) * 4
        old = self.line(index)
        merged = merge_tags((old >> shift) & 0xF, tags, known)
        self.set_line(index, (old & ~(0xF << shift)) | (merged << shift))


class TagCache:
    """Functional tag cache: pending lookups, write-back merges after the line arrives, flush."""

    def __init__(self, table, ways=TC_WAYS):
        self.table = table
        self.ways = ways
        self.sets = [dict() for _ in range(TC_SETS)]
        self.pending = {}
        self.waiting_merges = {}

    def lookup(self, line):
        """Fill lookup: ('hit', tags) or ('pending', None)."""
        index = line >> 4
        entry = self.sets[index & 0xFF].get(index)
        if entry is not None and index not in self.pending:
            return "hit", line_tags(entry["tags"], line)
        self.pending.setdefault(index, []).append(line)
        return "pending", None

    def write_back(self, line, tags, known):
        index = line >> 4
        entry = self.sets[index & 0xFF].get(index)
        if entry is None or index in self.pending:
            self.waiting_merges.setdefault(index, []).append((line, tags, known))
            self.pending.setdefault(index, [])
            return
        shift = (line & 0xF) * 4
        merged = merge_tags((entry["tags"] >> shift) & 0xF, tags, known)
        entry["tags"] = (entry["tags"] & ~(0xF << shift)) | (merged << shift)
        entry["dirty"] = True

    def refill(self, index, memory_line):
        """The tag line arrives: merges first, then the updates for the pending lookups."""
        ways = self.sets[index & 0xFF]
        if index not in ways and len(ways) >= self.ways:
            victim = next(iter(ways))
            ways.pop(victim)
        ways[index] = {"tags": memory_line, "dirty": False}
        waiting = self.pending.pop(index, [])
        for line, tags, known in self.waiting_merges.pop(index, []):
            self.write_back(line, tags, known)
        return [(line, line_tags(ways[index]["tags"], line)) for line in waiting]

    def clear(self, granule_address):
        """Sweep clear of one granule, PA[47:4]."""
        index = granule_address >> 6
        entry = self.sets[index & 0xFF].get(index)
        if entry is not None:
            entry["tags"] &= ~(1 << (granule_address & 0x3F))
            entry["dirty"] = True

    def flush(self):
        """Write back and invalidate every line: returns the dirty lines."""
        dirty = {}
        for ways in self.sets:
            for index, entry in ways.items():
                if entry["dirty"]:
                    dirty[index] = entry["tags"]
            ways.clear()
        return dirty


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
def revoked_granule(data, region_base, region_size, bitmap_base, memory):
    """Whether the 128-bit capability stored in a granule has a revoked base."""
    base, _ = decode(data)
    if not in_region(base, region_base, region_size):
        return False
    return bool(bitmap_bit(memory, bitmap_base, bitmap_granule(base, region_base, region_size)))


def sweep(range_start, range_end, tag_table, memory, region_base, region_size, bitmap_base):
    """Clear the tags of revoked capabilities in [range_start, range_end); return the count cleared."""
    cleared = 0
    for address in range(range_start, range_end, 16):
        index = address >> 10
        granule = (address >> 4) & 0x3F
        line = tag_table.line(index)
        if not bit(line, granule):
            continue
        if revoked_granule(memory.read_beat(address >> 4), region_base, region_size, bitmap_base, memory):
            tag_table.set_line(index, line & ~(1 << granule))
            cleared += 1
    return cleared


def revoked_mask(range_start, range_end, memory, region_base, region_size, bitmap_base):
    """Per tag line in the range: the granules whose stored capability is revoked."""
    masks = {}
    for address in range(range_start, range_end, 16):
        index = address >> 10
        granule = (address >> 4) & 0x3F
        if revoked_granule(memory.read_beat(address >> 4), region_base, region_size, bitmap_base, memory):
            masks[index] = masks.get(index, 0) | (1 << granule)
        else:
            masks.setdefault(index, 0)
    return masks
