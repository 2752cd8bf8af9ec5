# Bianca-VLSU reference model

from dataclasses import dataclass, field
from fractions import Fraction

VLEN = 16384
VLEN_BYTES = VLEN // 8
NUM_REGS = 32
WRITE_BEAT_BYTES = 64
READ_BEAT_BITS = 256
READ_BEATS_PER_REG = VLEN // READ_BEAT_BITS
PAGE_SHIFT = 12
MASK64 = (1 << 64) - 1

# Base of the pseudo-random fill of the register file before any write
RF_FILL_BASE = 0xF000_0000_0000_0000

LMUL_BY_CODE = {
    0: Fraction(1),
    1: Fraction(2),
    2: Fraction(4),
    3: Fraction(8),
    5: Fraction(1, 8),
    6: Fraction(1, 4),
    7: Fraction(1, 2),
}
WIDTH_BY_CODE = {0: 8, 1: 16, 2: 32, 3: 64}
CODE_BY_WIDTH = {width: code for code, width in WIDTH_BY_CODE.items()}


def mem_byte(address):
    """Byte of memory at an address, the same function as the testbench's."""
    x = address & MASK64
    x ^= x >> 29
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 32
    return x & 0xFF


def rf_fill_byte(register, offset):
    return mem_byte(RF_FILL_BASE + register * VLEN_BYTES + offset)


@dataclass(frozen=True)
class Operation:
    base: int
    vl: int
    vstart: int
    op_id: int
    vd: int
    vs2: int
    nf: int
    index_width: int
    eew: int
    lmul_code: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(
            base=word & MASK64,
            vl=(word >> 64) & 0x7FFF,
            vstart=(word >> 79) & 0x3FFF,
            op_id=(word >> 93) & 0xFF,
            vd=(word >> 101) & 0x1F,
            vs2=(word >> 106) & 0x1F,
            nf=((word >> 111) & 0x7) + 1,
            index_width=WIDTH_BY_CODE[(word >> 114) & 0x3],
            eew=WIDTH_BY_CODE[(word >> 116) & 0x3],
            lmul_code=(word >> 118) & 0x7,
        )

    def to_word(self):
        return (
            (self.base & MASK64)
            | self.vl << 64
            | self.vstart << 79
            | self.op_id << 93
            | self.vd << 101
            | self.vs2 << 106
            | (self.nf - 1) << 111
            | CODE_BY_WIDTH[self.index_width] << 114
            | CODE_BY_WIDTH[self.eew] << 116
            | self.lmul_code << 118
        )

    @property
    def lmul(self):
        return LMUL_BY_CODE[self.lmul_code]

    @property
    def emul(self):
        return max(int(self.lmul), 1)

    @property
    def eew_bytes(self):
        return self.eew // 8

    @property
    def segment_bytes(self):
        return self.nf * self.eew_bytes

    @property
    def active(self):
        return self.vl > self.vstart

    def destination_registers(self):
        return set(range(self.vd, self.vd + self.nf * self.emul))

    def index_registers(self):
        if not self.active:
            return set()
        first = self.vs2 + self.vstart * self.index_width // VLEN
        last = self.vs2 + (self.vl * self.index_width - 1) // VLEN
        return set(range(first, last + 1))

    def legal(self):
        """True for a word that issue may send and that the testbench uses."""
        if self.lmul_code not in LMUL_BY_CODE or not 1 <= self.nf <= 8:
            return False
        if self.vl > VLEN * self.lmul / self.eew or self.vl > 16384:
            return False
        if self.nf * self.emul > 8 or self.vd + self.nf * self.emul > NUM_REGS:
            return False
        if self.active and max(self.index_registers()) >= NUM_REGS:
            return False
        # An index group that overlaps the operation's own destination is reserved.
        return not (self.index_registers() & self.destination_registers())


class RegisterFile:
    def __init__(self):
        self.data = [
            bytearray(rf_fill_byte(reg, offset) for offset in range(VLEN_BYTES))
            for reg in range(NUM_REGS)
        ]

    def copy(self):
        other = RegisterFile.__new__(RegisterFile)
        other.data = [bytearray(reg) for reg in self.data]
        return other

    def read_bits(self, reg, bit, width):
        reg += bit // VLEN
        bit %= VLEN
        raw = int.from_bytes(self.data[reg][bit // 8:(bit + width + 7) // 8], "little")
        return (raw >> (bit % 8)) & ((1 << width) - 1)

    def write_bits(self, reg, bit, width, value):
        assert bit % 8 == 0 and width % 8 == 0
        reg += bit // VLEN
        start = (bit % VLEN) // 8
        self.data[reg][start:start + width // 8] = value.to_bytes(width // 8, "little")

    def beat(self, reg, beat):
        start = beat * WRITE_BEAT_BYTES
        return int.from_bytes(self.data[reg][start:start + WRITE_BEAT_BYTES], "little")

    def write_beat(self, write):
        start = write.beat * WRITE_BEAT_BYTES
        for byte in range(WRITE_BEAT_BYTES):
            if write.enables >> byte & 1:
                self.data[write.reg][start + byte] = write.data >> (8 * byte) & 0xFF


def first_fault_offset(address, size, fault_pages):
    """Offset of the first byte of a segment that lies in a faulting page, or None."""
    for offset in range(size):
        if ((address + offset) & MASK64) >> PAGE_SHIFT in fault_pages:
            return offset
    return None


@dataclass
class Request:
    element: int
    address: int
    size: int


@dataclass
class WriteBeat:
    reg: int
    beat: int
    enables: int
    data: int


@dataclass
class Retire:
    op_id: int
    vl: int
    fault: int = 0
    fault_elem: int = 0
    fault_addr: int = 0


@dataclass
class Outcome:
    index_beats: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    retire: Retire = None
    trap: bool = False


def index_beats(op):
    if not op.active:
        return []
    first = op.vstart * op.index_width // READ_BEAT_BITS
    last = (op.vl - 1) * op.index_width // READ_BEAT_BITS
    return [(op.vs2 + g // READ_BEATS_PER_REG, g % READ_BEATS_PER_REG) for g in range(first, last + 1)]


def segment_address(op, rf, element):
    return (op.base + rf.read_bits(op.vs2, element * op.index_width, op.index_width)) & MASK64


def execute(op, rf, fault_pages, depth):
    """Outcome of one operation on a register file that holds its indices."""
    if not op.active:
        return Outcome(retire=Retire(op.op_id, op.vl))

    # Find the oldest faulting segment
    addresses = {}
    trim = None
    for element in range(op.vstart, op.vl):
        addresses[element] = segment_address(op, rf, element)
        offset = first_fault_offset(addresses[element], op.segment_bytes, fault_pages)
        if offset is not None:
            trim = (element, offset)
            break
    written_end = trim[0] if trim else op.vl
    requested_end = trim[0] + 1 if trim else op.vl

    outcome = Outcome(index_beats=index_beats(op))
    outcome.requests = [
        Request(element, addresses[element], op.segment_bytes)
        for element in range(op.vstart, requested_end)
    ]
    outcome.writes = write_beats(op, addresses, written_end, depth)
    if trim:
        element, offset = trim
        outcome.retire = Retire(op.op_id, element, 1, element, (addresses[element] + offset) & MASK64)
        outcome.trap = element == op.vstart
    else:
        outcome.retire = Retire(op.op_id, op.vl)
    return outcome


def write_beats(op, addresses, written_end, depth):
    """Write beats of elements vstart to written_end - 1, in blocks aligned to element numbers."""
    writes = []
    start = op.vstart
    while start < written_end:
        end = min((start // depth + 1) * depth, written_end)
        for field_number in range(op.nf):
            group_reg = op.vd + field_number * op.emul
            beat_key = None
            enables = 0
            data = 0
            for element in range(start, end):
                byte = element * op.eew_bytes
                key = (group_reg + byte // VLEN_BYTES, byte % VLEN_BYTES // WRITE_BEAT_BYTES)
                assert beat_key in (None, key), "a block spans two beats"
                beat_key = key
                for k in range(op.eew_bytes):
                    position = byte % WRITE_BEAT_BYTES + k
                    value = mem_byte(addresses[element] + field_number * op.eew_bytes + k)
                    enables |= 1 << position
                    data |= value << (8 * position)
            writes.append(WriteBeat(beat_key[0], beat_key[1], enables, data))
        start = end
    return writes


def run(ops, rf, fault_pages, depth, flush_after=()):
    """Outcomes of a stream of operations in issue order; rf is updated in place.

    An operation younger than a trap writes nothing and does not retire until a
    flush, which the stream places after the operation at each position in
    flush_after.
    """
    outcomes = []
    trap_hold = False
    for position, op in enumerate(ops):
        if trap_hold:
            outcomes.append(None)
        else:
            outcome = execute(op, rf, fault_pages, depth)
            for write in outcome.writes:
                rf.write_beat(write)
            trap_hold = outcome.trap
            outcomes.append(outcome)
        if position in flush_after:
            trap_hold = False
    return outcomes
