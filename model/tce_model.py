# Rubirizi-TCE reference model

from collections import deque
from dataclasses import dataclass, field

SECTOR_BYTES = 64
QUARTER_BYTES = 16
PORT_BYTES = 32
PORTS = 4
ROWS = 1024
BARRIERS = 16
ADDRESS_MASK = (1 << 34) - 1
COUNT_MASK = (1 << 20) - 1
SWIZZLE_MASKS = (0, 1, 3, 7)
METADATA_MASK = 7

MODE_DENSE = 0
MODE_EXPAND = 1
MODE_PACKED = 2
FMT_FP8 = 0
FMT_BF16 = 1

# Descriptor word fields as (name, low bit, width)
DESCRIPTOR_FIELDS = (
    ("src", 0, 34),
    ("meta", 34, 34),
    ("length", 68, 16),
    ("mode", 84, 2),
    ("fmt", 86, 1),
    ("swz", 87, 2),
    ("row", 89, 10),
    ("meta_row", 99, 10),
    ("bar", 109, 4),
    ("bar_last", 113, 1),
)


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Descriptor:
    src: int
    meta: int
    length: int
    mode: int
    fmt: int
    swz: int
    row: int
    meta_row: int
    bar: int
    bar_last: int

    def __post_init__(self):
        for name, _, width in DESCRIPTOR_FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ModelError(f"descriptor field {name}={value} does not fit in {width} bits")

    @classmethod
    def from_word(cls, word):
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in DESCRIPTOR_FIELDS}
        return cls(**values)

    def word(self):
        value = 0
        for name, low, _ in DESCRIPTOR_FIELDS:
            value |= getattr(self, name) << low
        return value

    @property
    def walk_mode(self):
        # Mode 3 is taken as dense copy
        return MODE_DENSE if self.mode == 3 else self.mode

    @property
    def value_sectors(self):
        return (self.length >> 6) + 1

    @property
    def group_sectors(self):
        return 8 if self.fmt == FMT_BF16 else 4

    @property
    def metadata_sectors(self):
        if self.walk_mode == MODE_DENSE:
            return 0
        return -(-self.value_sectors // self.group_sectors)

    @property
    def byte_count(self):
        if self.walk_mode == MODE_DENSE:
            return self.length + 1
        value_bytes = 128 if self.walk_mode == MODE_EXPAND else 64
        return value_bytes * self.value_sectors + 64 * self.metadata_sectors


@dataclass(frozen=True)
class Sector:
    descriptor: Descriptor
    metadata: bool
    index: int

    @property
    def address(self):
        base = self.descriptor.meta if self.metadata else self.descriptor.src
        return (base + self.index) & ADDRESS_MASK

    @property
    def valid_bytes(self):
        desc = self.descriptor
        if self.metadata or desc.walk_mode != MODE_DENSE:
            return SECTOR_BYTES
        if self.index == desc.value_sectors - 1:
            return (desc.length & 0x3F) + 1
        return SECTOR_BYTES

    @property
    def row(self):
        desc = self.descriptor
        if self.metadata:
            return (desc.meta_row + (self.index >> 1)) % ROWS
        if desc.walk_mode == MODE_EXPAND:
            return (desc.row + self.index) % ROWS
        return (desc.row + (self.index >> 1)) % ROWS

    @property
    def mask(self):
        return METADATA_MASK if self.metadata else SWIZZLE_MASKS[self.descriptor.swz]

    @property
    def slot(self):
        return self.index % self.descriptor.group_sectors

    def port_bytes(self, port):
        # An error sector commits these bytes too
        if not self.metadata and self.descriptor.walk_mode == MODE_EXPAND:
            return PORT_BYTES
        return max(0, min(QUARTER_BYTES, self.valid_bytes - QUARTER_BYTES * port))


def walk(desc):
    sectors = []
    group = desc.group_sectors
    for k in range(desc.value_sectors):
        if desc.walk_mode != MODE_DENSE and k % group == 0:
            sectors.append(Sector(desc, True, k // group))
        sectors.append(Sector(desc, False, k))
    return sectors


@dataclass(frozen=True)
class Beat:
    valid: int = 0
    group: int = 0
    row: int = 0
    data: bytes = bytes(PORT_BYTES)
    strb: int = 0

    def word(self):
        if self.data is None:
            raise ModelError("beat data is unknown")
        value = int.from_bytes(self.data, "little")
        value |= self.strb << 256
        value |= self.row << 288
        value |= self.group << 298
        value |= self.valid << 300
        return value

    def committed_bytes(self):
        return bin(self.strb).count("1")


def place_port(row, mask, chunks):
    # Each chunk is (logical chunk, 16 payload bytes or None, 16-bit strobe)
    valid = 0
    strb = 0
    data = bytearray(PORT_BYTES)
    groups = set()
    unknown = False
    for chunk, payload, strobes in chunks:
        physical = chunk ^ (row & mask)
        half = physical & 1
        groups.add(physical >> 1)
        for j in range(QUARTER_BYTES):
            if (strobes >> j) & 1:
                strb |= 1 << (QUARTER_BYTES * half + j)
                if payload is None:
                    unknown = True
                else:
                    data[QUARTER_BYTES * half + j] = payload[j]
        for bank in range(4):
            if (strobes >> (4 * bank)) & 0xF:
                valid |= 1 << (4 * half + bank)
    if len(groups) != 1:
        raise ModelError(f"port writes more than one bank group: {sorted(groups)}")

    # Show the computed group on a port without a valid bank
    if valid == 0:
        return Beat(group=groups.pop())
    return Beat(valid, groups.pop(), row, None if unknown else bytes(data), strb)


def metadata_index(metadata_quarter, fmt, slot, group):
    bits = int.from_bytes(metadata_quarter, "little")
    stride = 16 if fmt == FMT_BF16 else 32
    return (bits >> (stride * slot + 4 * group)) & 0xF


def expand_quarter(quarter, indices, fmt):
    size = 2 if fmt == FMT_BF16 else 1
    groups = QUARTER_BYTES // (2 * size)
    dense = bytearray(PORT_BYTES)
    for g in range(groups):
        a = quarter[2 * g * size:(2 * g + 1) * size]
        b = quarter[(2 * g + 1) * size:(2 * g + 2) * size]
        x = indices[g]
        for j in range(4):
            if j == (x >> 2) & 3:
                element = b
            elif j == x & 3:
                element = a
            else:
                continue
            offset = (4 * g + j) * size
            dense[offset:offset + size] = element
    return bytes(dense)


def sector_beats(sector, data, error=False, metadata=None):
    # metadata holds the 64 bytes of the metadata buffer, or None when unknown
    desc = sector.descriptor
    row = sector.row
    mask = sector.mask
    beats = []
    for q in range(PORTS):
        quarter = data[QUARTER_BYTES * q:QUARTER_BYTES * (q + 1)]

        # Expand a value sector by its quarter of the metadata
        if not sector.metadata and desc.walk_mode == MODE_EXPAND:
            if metadata is None:
                dense = None
            else:
                meta_quarter = metadata[QUARTER_BYTES * q:QUARTER_BYTES * (q + 1)]
                groups = 4 if desc.fmt == FMT_BF16 else 8
                indices = [metadata_index(meta_quarter, desc.fmt, sector.slot, g) for g in range(groups)]
                dense = expand_quarter(quarter, indices, desc.fmt)
            low = None if dense is None else dense[:QUARTER_BYTES]
            high = None if dense is None else dense[QUARTER_BYTES:]
            strobes = 0 if error else 0xFFFF
            chunks = [(2 * q, low, strobes), (2 * q + 1, high, strobes)]

        # Pass packed, dense and metadata quarters through unchanged
        else:
            count = 0 if error else sector.port_bytes(q)
            chunk = 4 * (sector.index & 1) + q
            chunks = [(chunk, quarter, (1 << count) - 1)]
        beats.append(place_port(row, mask, chunks))
    return beats


@dataclass
class Barrier:
    expected: int = 0
    committed: int = 0
    armed: bool = False
    error: bool = False
    use_bytes: int = 0


@dataclass
class BarrierUnit:
    barriers: list = field(default_factory=lambda: [Barrier() for _ in range(BARRIERS)])
    completions: list = field(default_factory=list)

    def armed(self, bar):
        return self.barriers[bar].armed

    def leave(self, desc):
        barrier = self.barriers[desc.bar]
        if barrier.armed:
            raise ModelError(f"descriptor left the queue while barrier {desc.bar} is armed")
        barrier.use_bytes += desc.byte_count
        if barrier.use_bytes > COUNT_MASK:
            raise ModelError(f"use of barrier {desc.bar} reaches 2^20 bytes")
        barrier.expected = (barrier.expected + desc.byte_count) & COUNT_MASK
        if desc.bar_last:
            barrier.armed = True

    def commit(self, bar, count, error):
        barrier = self.barriers[bar]
        barrier.committed = (barrier.committed + count) & COUNT_MASK
        barrier.error = barrier.error or error
        if barrier.armed and barrier.committed == barrier.expected:
            self.completions.append((bar, int(barrier.error)))
            self.barriers[bar] = Barrier()
            return True
        return False


@dataclass
class SectorResult:
    sector: Sector
    error: bool
    beats: list
    commit: tuple


@dataclass
class Result:
    sectors: list
    completions: list
    barriers: BarrierUnit

    @property
    def beats(self):
        return [entry.beats for entry in self.sectors]


def run(descriptors, l2, errors=(), leave="early"):
    """Walk descriptors against an L2 content function.

    l2(address) gives the 64 bytes of a sector. errors holds positions in the
    read order (0 is the first sector read) whose returns carry l2_ret_error.
    leave="early" lets each descriptor leave the queue as soon as the barrier
    rule allows, and leave="late" only after every earlier sector has been
    committed. Both orders must give the same completions.
    """
    if leave not in ("early", "late"):
        raise ModelError(f"unknown leave order {leave}")
    errors = frozenset(errors)
    unit = BarrierUnit()
    pending = deque()
    results = []
    position = 0

    # The metadata buffer is kept across descriptors and starts unknown
    metadata = None

    def commit_next():
        bar, count, error = pending.popleft()
        unit.commit(bar, count, error)

    for desc in descriptors:
        # Hold the descriptor while its barrier is armed
        while unit.armed(desc.bar):
            if not pending:
                raise ModelError(f"barrier {desc.bar} is armed with nothing left to commit")
            commit_next()
        if leave == "late":
            while pending:
                commit_next()
        unit.leave(desc)

        # Walk the sectors, loading the metadata buffer in mode 1 unless the
        # metadata sector returned an error
        for sector in walk(desc):
            error = position in errors
            data = bytes(l2(sector.address))
            if len(data) != SECTOR_BYTES:
                raise ModelError(f"L2 content of sector {sector.address:#x} is not 64 bytes")
            if sector.metadata and desc.walk_mode == MODE_EXPAND and not error:
                metadata = data
            beats = sector_beats(sector, data, error, metadata)
            count = sum(sector.port_bytes(q) for q in range(PORTS))
            if not error and count != sum(beat.committed_bytes() for beat in beats):
                raise ModelError("strobes disagree with the sector byte count")
            commit = (desc.bar, count, error)
            pending.append(commit)
            results.append(SectorResult(sector, error, beats, commit))
            position += 1

    # Commit what is still in flight
    while pending:
        commit_next()
    return Result(results, unit.completions, unit)


def golden_l2(address):
    data = bytearray(SECTOR_BYTES)
    for i in range(SECTOR_BYTES):
        byte_address = (SECTOR_BYTES * address + i) & 0xFFFFFFFF
        data[i] = ((byte_address * 2654435761) & 0xFFFFFFFF) >> 24
    return bytes(data)


def low_byte_l2(address):
    return bytes(((SECTOR_BYTES * address + i) & 0xFF) for i in range(SECTOR_BYTES))


def banks_disjoint(beats):
    used = set()
    for beat in beats:
        for b in range(8):
            if (beat.valid >> b) & 1:
                bank = 8 * beat.group + b
                if bank in used:
                    return False
                used.add(bank)
    return True
