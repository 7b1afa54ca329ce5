import dataclasses
import enum

CORES = 8
SLOTS = 8
BANKS = 8
BANK_WORDS = 256
QUEUES = 4
QUEUE_DEPTH = 8
TAGS = 32
CHANNELS = 2
MAX_LEN = 256

BF16_ONE = 0x3F80
BF16_NAN = 0x7FC0
BF16_INFINITY = 0x7F80

SUM_WIDTH = 34
SUM_OFFSET = 276
ROUND_OFFSET = 149


# BF16 VALUES

class Kind(enum.Enum):
    EMPTY = "empty"
    ZERO = "zero"
    FINITE = "finite"
    INFINITY = "infinity"
    NAN = "nan"


@dataclasses.dataclass(frozen=True)
class Value:
    kind: Kind
    sign: int = 0
    exponent: int = 0
    significand: int = 0


def decode_bf16(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return Value(Kind.ZERO)
    if exponent == 255:
        return Value(Kind.INFINITY if fraction == 0 else Kind.NAN, sign)
    return Value(Kind.FINITE, sign, exponent, 128 + fraction)


# PRODUCT

def multiply(a_bits, b_bits):
    """Product as (kind, sign, ep, P) with value P * 2^(ep - 268)."""
    a = decode_bf16(a_bits)
    b = decode_bf16(b_bits)
    kinds = {a.kind, b.kind}
    sign = a.sign ^ b.sign
    if Kind.NAN in kinds:
        return Value(Kind.NAN)
    if Kind.INFINITY in kinds:
        if Kind.ZERO in kinds:
            return Value(Kind.NAN)
        return Value(Kind.INFINITY, sign)
    if Kind.ZERO in kinds:
        return Value(Kind.ZERO)
    return Value(Kind.FINITE, sign, a.exponent + b.exponent,
                 a.significand * b.significand)


# INTERNAL SUM

def shift_floor(value, amount):
    # Python's >> is a floor shift, so a shift of 34 or more leaves 0 or -1
    # for a 34-bit value, which is the floor the sum keeps.
    return value >> amount


class Sum:
    """Per-slot sum of one lane: flag, 9-bit E and 34-bit S (value S * 2^(E - 276))."""

    def __init__(self):
        self.kind = Kind.EMPTY
        self.sign = 0
        self.exponent = 0
        self.significand = 0

    def add(self, product):
        if product.kind is Kind.ZERO or self.kind is Kind.NAN:
            return
        if product.kind is Kind.NAN:
            self.kind = Kind.NAN
            return
        if product.kind is Kind.INFINITY:
            if self.kind is Kind.INFINITY and self.sign != product.sign:
                self.kind = Kind.NAN
            else:
                self.kind = Kind.INFINITY
                self.sign = product.sign
            return
        if self.kind is Kind.INFINITY:
            return
        self._add_finite(product)

    def _add_finite(self, product):
        magnitude = product.significand << 8
        if self.kind is Kind.EMPTY:
            self.kind = Kind.FINITE
            self.exponent = product.exponent
            self.significand = -magnitude if product.sign else magnitude
            return

        exponent = max(self.exponent, product.exponent)
        aligned = shift_floor(magnitude, exponent - product.exponent)
        total = shift_floor(self.significand, exponent - self.exponent)
        total += -aligned if product.sign else aligned
        limit = 1 << (SUM_WIDTH - 1)
        assert -limit <= total < limit, "sum significand overflow"
        assert exponent < 512
        self.exponent = exponent
        self.significand = total

    def to_bf16(self):
        if self.kind is Kind.NAN:
            return BF16_NAN
        if self.kind is Kind.INFINITY:
            return BF16_INFINITY | (self.sign << 15)
        if self.kind is Kind.EMPTY or self.significand == 0:
            return 0x0000
        return round_to_bf16(self.significand, self.exponent)


def round_to_bf16(significand, exponent):
    sign = 1 if significand < 0 else 0
    magnitude = abs(significand)
    top = magnitude.bit_length() - 1
    biased = top + exponent - ROUND_OFFSET

    if top >= 8:
        kept = magnitude >> (top - 7)
        round_bit = (magnitude >> (top - 8)) & 1
        sticky = (magnitude & ((1 << (top - 8)) - 1)) != 0
    else:
        kept = magnitude << (7 - top)
        round_bit = 0
        sticky = False

    if round_bit and (sticky or kept & 1):
        kept += 1
    if kept == 256:
        kept = 128
        biased += 1

    if biased >= 255:
        return BF16_INFINITY | (sign << 15)
    if biased <= 0:
        return 0x0000
    return (sign << 15) | (biased << 7) | (kept & 0x7F)


def bf16_dot(a_list, b_list):
    """One lane, one result: round_bf16 of the ordered sum of a[s] * b[s]."""
    assert len(a_list) == len(b_list)
    assert 1 <= len(a_list) <= MAX_LEN
    total = Sum()
    for a, b in zip(a_list, b_list):
        total.add(multiply(a, b))
    return total.to_bf16()


def bf16_dot_vectors(a_vectors, b_vectors):
    """LANES lanes at once: a_vectors[s][lane] and b_vectors[s][lane], one result per lane."""
    lanes = len(a_vectors[0])
    return [bf16_dot([vector[lane] for vector in a_vectors],
                     [vector[lane] for vector in b_vectors])
            for lane in range(lanes)]


# VECTOR PACKING

def words_per_vector(lanes):
    assert lanes in (2, 3, 4)
    return 1 if lanes == 2 else 2


def pack_vector(values, lanes):
    """Lane 0 in bits 15:0; 64 bits at 3 and 4 lanes (zeros above lane 2 at 3 lanes), 32 bits at 2."""
    assert len(values) == lanes
    bits = 0
    for lane, value in enumerate(values):
        bits |= (value & 0xFFFF) << (16 * lane)
    return bits


def unpack_vector(bits, lanes):
    return [(bits >> (16 * lane)) & 0xFFFF for lane in range(lanes)]


def vector_to_words(vector_bits, lanes):
    """32-bit fabric or cascade words of one vector, low half first."""
    return [(vector_bits >> (32 * index)) & 0xFFFFFFFF
            for index in range(words_per_vector(lanes))]


def words_to_vector(words, lanes):
    bits = 0
    for index, word in enumerate(words):
        bits |= (word & 0xFFFFFFFF) << (32 * index)
    return unpack_vector(bits, lanes)


# DESCRIPTOR

class Op(enum.IntEnum):
    OPERATION = 0
    ABORT = 1
    FLUSH = 2
    REFUSED = 3


class Source(enum.IntEnum):
    BANK = 0
    QUEUE = 1
    CASCADE = 2
    ONE = 3


class Destination(enum.IntEnum):
    BANK = 0
    FABRIC = 1
    CASCADE = 2
    INVALID = 3


# (name, low bit, width)
DESCRIPTOR_FIELDS = (
    ("op", 0, 2),
    ("a_src", 2, 2),
    ("a_bank", 4, 3),
    ("a_queue", 7, 2),
    ("b_src", 9, 2),
    ("b_bank", 11, 3),
    ("b_queue", 14, 2),
    ("dst", 16, 2),
    ("d_bank", 18, 3),
    ("tag", 21, 5),
    ("chan", 26, 1),
    ("a_addr", 32, 8),
    ("b_addr", 40, 8),
    ("d_addr", 48, 8),
    ("len_m1", 64, 8),
    ("count_m1", 80, 16),
    ("a_stride", 96, 8),
    ("b_stride", 104, 8),
    ("d_stride", 112, 8),
)


@dataclasses.dataclass
class Descriptor:
    op: int = 0
    a_src: int = 0
    a_bank: int = 0
    a_queue: int = 0
    b_src: int = 0
    b_bank: int = 0
    b_queue: int = 0
    dst: int = 0
    d_bank: int = 0
    tag: int = 0
    chan: int = 0
    a_addr: int = 0
    b_addr: int = 0
    d_addr: int = 0
    len_m1: int = 0
    count_m1: int = 0
    a_stride: int = 0
    b_stride: int = 0
    d_stride: int = 0

    @classmethod
    def decode(cls, value):
        fields = {name: (value >> low) & ((1 << width) - 1)
                  for name, low, width in DESCRIPTOR_FIELDS}
        return cls(**fields)

    def encode(self):
        value = 0
        for name, low, width in DESCRIPTOR_FIELDS:
            field = getattr(self, name)
            assert 0 <= field < (1 << width), f"{name} out of range"
            value |= field << low
        return value

    def to_words(self):
        """The four control words, word 0 carrying bits 31:0."""
        value = self.encode()
        return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(4)]

    @classmethod
    def from_words(cls, words):
        value = 0
        for index, word in enumerate(words):
            value |= (word & 0xFFFFFFFF) << (32 * index)
        return cls.decode(value)

    @property
    def length(self):
        return self.len_m1 + 1

    @property
    def count(self):
        return self.count_m1 + 1

    def operand_queues(self):
        """Fabric queues (0 to 3) and the cascade queue ('cascade') read as operands."""
        used = set()
        for source, queue in ((self.a_src, self.a_queue), (self.b_src, self.b_queue)):
            if source == Source.QUEUE:
                used.add(queue)
            elif source == Source.CASCADE:
                used.add("cascade")
        return used

    def flush_target(self):
        """Queue named by a flush command: 0 to 3, or 'cascade'."""
        if self.a_bank & 1:
            return "cascade"
        return self.a_src


def flush_descriptor(queue):
    """Flush command for fabric queue 0 to 3, or for 'cascade'."""
    descriptor = Descriptor(op=Op.FLUSH)
    if queue == "cascade":
        descriptor.a_bank = 1
    else:
        descriptor.a_src = queue
    return descriptor


# LOAD CHECKS

class Verdict(enum.Enum):
    ACCEPTED = "accepted"
    REFUSED_BUSY = "refused busy"
    REFUSED_BAD = "refused bad"
    REFUSED_BY_STATION = "refused by station"
    COMMAND = "command"


def bad_reasons(descriptor, active):
    """Reasons to refuse an op 0 descriptor as bad, given the active slots' descriptors."""
    reasons = []
    if descriptor.op == Op.REFUSED:
        reasons.append("op is 3")
    if descriptor.dst == Destination.INVALID:
        reasons.append("dst is 3")
    if descriptor.a_src == Source.BANK and descriptor.b_src == Source.BANK \
            and descriptor.a_bank == descriptor.b_bank:
        reasons.append("both operands name one bank")
    if descriptor.a_src == Source.QUEUE and descriptor.b_src == Source.QUEUE \
            and descriptor.a_queue == descriptor.b_queue:
        reasons.append("both operands name one fabric queue")
    if descriptor.a_src == Source.CASCADE and descriptor.b_src == Source.CASCADE:
        reasons.append("both operands name the cascade queue")

    in_use = set()
    for other in active:
        in_use |= other.operand_queues()
    if descriptor.operand_queues() & in_use:
        reasons.append("operand queue used by an active slot")
    if descriptor.dst == Destination.CASCADE \
            and any(other.dst == Destination.CASCADE for other in active):
        reasons.append("cascade output used by an active slot")
    return reasons


def load_check(descriptor, slot_active, active):
    """Verdict of the core for a descriptor on its port.

    slot_active tells whether the addressed slot holds an operation, and
    active lists the descriptors of every active slot.  A busy slot is
    reported ahead of any bad field.
    """
    if descriptor.op in (Op.ABORT, Op.FLUSH):
        return Verdict.COMMAND
    if slot_active:
        return Verdict.REFUSED_BUSY
    if bad_reasons(descriptor, active):
        return Verdict.REFUSED_BAD
    return Verdict.ACCEPTED


def station_refuses(core, descriptor):
    """The station refuses a cascade operand on cores 0 and 4 (ERROR bit 8)."""
    if core % 4 != 0 or descriptor.op != Op.OPERATION:
        return False
    return Source.CASCADE in (descriptor.a_src, descriptor.b_src)


def lowest_free_slot(busy_mask):
    for slot in range(SLOTS):
        if not (busy_mask >> slot) & 1:
            return slot
    return None


class Station:
    """Busy mask of one core as the station keeps it."""

    def __init__(self):
        self.busy_mask = 0

    def launch(self):
        slot = lowest_free_slot(self.busy_mask)
        if slot is not None:
            self.busy_mask |= 1 << slot
        return slot

    def done(self, slot):
        self.busy_mask &= ~(1 << slot)


# OPERATION

@dataclasses.dataclass
class OperationOutcome:
    results: list = dataclasses.field(default_factory=list)
    bank_writes: list = dataclasses.field(default_factory=list)
    fabric_words: list = dataclasses.field(default_factory=list)
    cascade_words: list = dataclasses.field(default_factory=list)
    complete: bool = True
    reads_own_writes: bool = False


class QueueStream:
    """Words of one queue in arrival order and the read position of the operations."""

    def __init__(self):
        self.words = []
        self.position = 0

    def available(self):
        return len(self.words) - self.position

    def take(self, count):
        taken = self.words[self.position:self.position + count]
        self.position += count
        return taken

    def flush_to(self, position):
        self.position = max(self.position, min(position, len(self.words)))


class Core:
    """One core's banks and queue streams; executes operations one after another."""

    def __init__(self, index=0, lanes=4):
        assert lanes in (2, 3, 4)
        self.index = index
        self.lanes = lanes
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.queues = [QueueStream() for _ in range(QUEUES)]
        self.cascade = QueueStream()

    def stream(self, name):
        return self.cascade if name == "cascade" else self.queues[name]

    def bank_address(self, address, stride, step):
        index = step // 2 if self.lanes == 2 else step
        return (address + index * stride) % BANK_WORDS

    def bank_vector(self, bank, address, stride, step, snapshot):
        word = snapshot[bank][self.bank_address(address, stride, step)]
        if self.lanes == 2:
            return unpack_vector(word >> (32 * (step % 2)), 2)
        return unpack_vector(word, self.lanes)

    def operand_vector(self, source, bank, queue, address, stride, step, snapshot):
        if source == Source.ONE:
            return [BF16_ONE] * self.lanes
        if source == Source.BANK:
            return self.bank_vector(bank, address, stride, step, snapshot)
        stream = self.cascade if source == Source.CASCADE else self.queues[queue]
        return words_to_vector(stream.take(words_per_vector(self.lanes)), self.lanes)

    def step_ready(self, descriptor):
        need = {}
        for source, queue in ((descriptor.a_src, descriptor.a_queue),
                              (descriptor.b_src, descriptor.b_queue)):
            if source == Source.QUEUE:
                need[queue] = words_per_vector(self.lanes)
            elif source == Source.CASCADE:
                need["cascade"] = words_per_vector(self.lanes)
        return all(self.stream(name).available() >= count for name, count in need.items())

    def execute(self, descriptor):
        """Run one accepted operation to its end, or until a queue operand runs dry.

        Bank operands are read from the banks as they were at load.  An
        operation that reads a word it has already written depends on timing
        in the hardware, and reads_own_writes is then set.
        """
        assert descriptor.op == Op.OPERATION and not bad_reasons(descriptor, [])
        outcome = OperationOutcome()
        snapshot = [list(bank) for bank in self.banks]
        written = set()
        pending_low = None

        for result_index in range(descriptor.count):
            sums = [Sum() for _ in range(self.lanes)]
            complete = True
            for offset in range(descriptor.length):
                step = result_index * descriptor.length + offset
                if not self.step_ready(descriptor):
                    complete = False
                    break
                if self.reads_written(descriptor, step, written):
                    outcome.reads_own_writes = True
                a_vector = self.operand_vector(descriptor.a_src, descriptor.a_bank,
                                               descriptor.a_queue, descriptor.a_addr,
                                               descriptor.a_stride, step, snapshot)
                b_vector = self.operand_vector(descriptor.b_src, descriptor.b_bank,
                                               descriptor.b_queue, descriptor.b_addr,
                                               descriptor.b_stride, step, snapshot)
                for lane in range(self.lanes):
                    sums[lane].add(multiply(a_vector[lane], b_vector[lane]))
            if not complete:
                outcome.complete = False
                break

            result = [total.to_bf16() for total in sums]
            outcome.results.append(result)
            pending_low = self.deliver(descriptor, result_index, result, outcome,
                                       written, pending_low)

        if pending_low is not None and outcome.complete:
            self.write_bank(descriptor.d_bank, pending_low[0], pending_low[1],
                            outcome, written)
        return outcome

    def reads_written(self, descriptor, step, written):
        for source, bank, address, stride in (
                (descriptor.a_src, descriptor.a_bank, descriptor.a_addr, descriptor.a_stride),
                (descriptor.b_src, descriptor.b_bank, descriptor.b_addr, descriptor.b_stride)):
            if source == Source.BANK \
                    and (bank, self.bank_address(address, stride, step)) in written:
                return True
        return False

    def deliver(self, descriptor, result_index, result, outcome, written, pending_low):
        """Send one result to its destination; returns the half-filled bank word at 2 lanes."""
        bits = pack_vector(result, self.lanes)
        if descriptor.dst == Destination.FABRIC:
            for word in vector_to_words(bits, self.lanes):
                outcome.fabric_words.append((descriptor.tag, descriptor.chan, word))
            return None
        if descriptor.dst == Destination.CASCADE:
            outcome.cascade_words.extend(vector_to_words(bits, self.lanes))
            return None

        if self.lanes != 2:
            address = (descriptor.d_addr + result_index * descriptor.d_stride) % BANK_WORDS
            self.write_bank(descriptor.d_bank, address, bits, outcome, written)
            return None
        pair = result_index // 2
        address = (descriptor.d_addr + pair * descriptor.d_stride) % BANK_WORDS
        if result_index % 2 == 0:
            return (address, bits)
        self.write_bank(descriptor.d_bank, address, pending_low[1] | (bits << 32),
                        outcome, written)
        return None

    def write_bank(self, bank, address, word, outcome, written):
        self.banks[bank][address] = word
        written.add((bank, address))
        outcome.bank_writes.append((bank, address, word))

    def flush(self, name, position=None):
        """Drop the unclaimed words of a queue up to position (default: all so far)."""
        stream = self.stream(name)
        stream.flush_to(len(stream.words) if position is None else position)


# CLUSTER

class RouteKind(enum.IntEnum):
    DROP = 0
    QUEUE = 1
    CONTROL = 2
    PASS = 3


@dataclasses.dataclass(frozen=True)
class Route:
    kind: int = RouteKind.DROP
    core: int = 0
    queue: int = 0
    out: int = 0

    @classmethod
    def from_register(cls, value):
        return cls(value & 3, (value >> 2) & 7, (value >> 5) & 3, (value >> 7) & 1)

    def to_register(self):
        return self.kind | (self.core << 2) | (self.queue << 5) | (self.out << 7)


@dataclasses.dataclass(frozen=True)
class InboundWord:
    channel: int
    tag: int
    data: int


@dataclasses.dataclass(frozen=True)
class RegisterWrite:
    address: int
    value: int


@dataclasses.dataclass
class Stream:
    """Words that must leave on one outbound channel in this order."""
    source: tuple
    channel: int
    words: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class DescriptorRecord:
    core: int
    channel: int
    descriptor: Descriptor
    verdict: object
    outcome: OperationOutcome = None


@dataclasses.dataclass
class ClusterOutcome:
    outbound: list
    descriptors: list
    drops: int
    error: int


class ModelLimit(Exception):
    """An outcome that depends on timing, which the functional model does not predict."""


REGISTER_ID = 0x000
REGISTER_CMD = 0x010
REGISTER_CASCADE_EXIT = (0x020, 0x024)
REGISTER_ERROR = 0x034
REGISTER_ROUTE = (0x100, 0x180)

# revision 2 of the register map
ID_VALUE = 0x4D544902

ERROR_CASCADE = 1 << 8
ERROR_DROPPED = 1 << 9
ERROR_LONG_WAIT = 1 << 11
ERROR_BITS = 0xFFF
LONG_WAIT_CYCLES = 64


# LONG WAITS AND ERROR

def blocked_flags(waiting):
    """BLOCKED bit 6 (or 22) in each clk cycle, for a head that waits in the cycles marked True."""
    count = 0
    flags = []
    for waits in waiting:
        flags.append(count >= LONG_WAIT_CYCLES)
        count = min(count + 1, LONG_WAIT_CYCLES) if waits else 0
    return flags


class ErrorRegister:
    """ERROR from one clk cycle to the next.

    A write clears the bits that it holds at 1, and an event in the cycle of
    the write sets its bit all the same.
    """

    def __init__(self):
        self.value = 0

    def cycle(self, events=0, write=None):
        kept = self.value if write is None else self.value & ~write
        self.value = (kept | events) & ERROR_BITS
        return self.value

    def reset(self):
        self.value = 0


def long_wait_events(waiting):
    """ERROR_LONG_WAIT in each cycle in which either channel's BLOCKED bit 6 is 1."""
    flags = [blocked_flags(channel) for channel in waiting]
    return [ERROR_LONG_WAIT if any(cycle) else 0 for cycle in zip(*flags)]


class Cluster:
    """Functional model of the cluster for one run of inbound traffic.

    `run` takes the inbound words (and APB writes to ROUTE, CASCADE_EXIT and
    CMD) as one sequence.  Only the order within one channel is taken as
    given by the hardware; where two channels feed one queue or one core's
    control words, the sequence must be the admission order.
    """

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.routes = [[Route() for _ in range(TAGS)] for _ in range(CHANNELS)]
        self.cascade_exit = [(0, 0), (0, 0)]
        self.cores = [Core(index, lanes) for index in range(CORES)]

    def set_route(self, channel, tag, kind, core=0, queue=0, out=0):
        self.routes[channel][tag] = Route(kind, core, queue, out)

    def write_register(self, address, value):
        """APB write to a route or CASCADE_EXIT register (CMD is an item of `run`)."""
        for channel, base in enumerate(REGISTER_ROUTE):
            if base <= address < base + 4 * TAGS:
                self.routes[channel][(address - base) // 4] = Route.from_register(value & 0xFF)
                return
        if address in REGISTER_CASCADE_EXIT:
            row = REGISTER_CASCADE_EXIT.index(address)
            self.cascade_exit[row] = (value & 0x1F, (value >> 8) & 1)
            return
        raise ValueError(f"no writable register at {address:#x}")

    def run(self, items, overlap="all"):
        """Route the items, load and execute every descriptor, and collect the outbound streams.

        overlap "all" keeps every accepted operation of a core active until
        the end of the run (descriptors sent in one burst), and "none" lets
        each operation end before the next descriptor of that core loads.
        The slot an operation gets is not predicted, because it depends on
        when the station sees desc_done.  Nor is ERROR bit 11, which depends
        on how long a head waits: long_wait_events and ErrorRegister give it
        from the cycles in which each channel's head waits.
        """
        assert overlap in ("all", "none")
        passes = {}
        events = [[] for _ in range(CORES)]
        assembly = {}
        drops = 0
        error = 0
        self.arrivals = [[[(-1, len(stream.words))] for stream in core.queues]
                         for core in self.cores]
        self.cascade_marks = [[(-1, 0)] for _ in range(CORES)]
        self.cascade_base = [len(core.cascade.words) for core in self.cores]

        for position, item in enumerate(items):
            if isinstance(item, RegisterWrite):
                if item.address == REGISTER_CMD:
                    self.command_event(item.value, position, events)
                else:
                    self.write_register(item.address, item.value)
                continue

            route = self.routes[item.channel][item.tag]
            if route.kind == RouteKind.DROP:
                drops += 1
                error |= ERROR_DROPPED
            elif route.kind == RouteKind.QUEUE:
                stream = self.cores[route.core].queues[route.queue]
                stream.words.append(item.data)
                self.arrivals[route.core][route.queue].append((position, len(stream.words)))
            elif route.kind == RouteKind.PASS:
                key = (item.channel, route.out)
                passes.setdefault(key, []).append((item.tag, item.data))
            else:
                self.assemble(route.core, item, position, assembly, events)

        records = []
        outbound = [[], []]
        for key, words in sorted(passes.items()):
            outbound[key[1]].append(Stream(("pass", key[0]), key[1], words))
        for row in range(2):
            for core in range(4 * row, 4 * row + 4):
                error |= self.run_core(core, events[core], overlap, records, outbound)
        return ClusterOutcome(outbound, records, min(drops, 0xFFFF), error)

    def assemble(self, core, item, position, assembly, events):
        """Collect four control words per channel; the lock keeps each descriptor whole."""
        key = (core, item.channel)
        start, words = assembly.get(key, (position, []))
        words.append(item.data)
        if len(words) < 4:
            assembly[key] = (start, words)
            return
        del assembly[key]
        descriptor = Descriptor.from_words(words)
        events[core].append((start, item.channel, descriptor))

    def command_event(self, value, position, events):
        command = (value >> 8) & 3
        core = value & 7
        if command == 1:
            raise ModelLimit("abort: the steps issued before it depend on timing")
        if command == 2:
            events[core].append((position, None, flush_descriptor((value >> 6) & 3)))
        elif command == 3:
            events[core].append((position, None, flush_descriptor("cascade")))

    def run_core(self, index, core_events, overlap, records, outbound):
        """Load and execute one core's descriptors in order; returns ERROR bits.

        The cores of a row run from west to east, so the cascade words of
        core k are all known when core k + 1 runs.  A flush of the cascade
        queue drops the words sent by operations of core k - 1 that were
        loaded before it.
        """
        core = self.cores[index]
        active = []
        error = 0
        produced = []
        for position, channel, descriptor in sorted(core_events, key=lambda event: event[0]):
            if descriptor.op == Op.ABORT:
                raise ModelLimit("abort from control words: its slot depends on timing")
            if descriptor.op == Op.FLUSH:
                self.flush(index, descriptor.flush_target(), position)
                records.append(DescriptorRecord(index, channel, descriptor, Verdict.COMMAND))
                continue
            if station_refuses(index, descriptor):
                error |= ERROR_CASCADE
                records.append(DescriptorRecord(index, channel, descriptor,
                                                Verdict.REFUSED_BY_STATION))
                continue

            verdict = load_check(descriptor, False, active)
            record = DescriptorRecord(index, channel, descriptor, verdict)
            records.append(record)
            if verdict is not Verdict.ACCEPTED:
                error |= 1 << index
                continue
            if overlap == "all":
                active.append(descriptor)

            record.outcome = core.execute(descriptor)
            produced.extend(record.outcome.cascade_words)
            self.cascade_marks[index].append((position, len(produced)))
            if record.outcome.fabric_words:
                words = [(tag, word) for tag, _, word in record.outcome.fabric_words]
                outbound[descriptor.chan].append(
                    Stream(("core", index, len(records) - 1), descriptor.chan, words))

        if index % 4 != 3:
            self.cores[index + 1].cascade.words.extend(produced)
        elif produced:
            tag, channel = self.cascade_exit[index // 4]
            outbound[channel].append(Stream(("cascade", index // 4), channel,
                                            [(tag, word) for word in produced]))
        return error

    def flush(self, index, target, position):
        if target == "cascade":
            marks = self.cascade_marks[index - 1] if index % 4 else [(-1, 0)]
            base = self.cascade_base[index]
        else:
            marks = self.arrivals[index][target]
            base = 0
        count = max(length for at, length in marks if at < position)
        self.cores[index].flush(target, base + count)


# OUTBOUND CHECK

def check_outbound(observed, streams):
    """Problems with the words seen on one outbound channel, or an empty list.

    The words must be exactly the streams' words, each stream in its own
    order; how the streams interleave is left to arbitration and is free.
    """
    expected_count = sum(len(stream.words) for stream in streams)
    if len(observed) != expected_count:
        return [f"{len(observed)} words seen, {expected_count} expected"]

    start = tuple(0 for _ in streams)
    pending = [start]
    seen = {start}
    deepest = 0
    while pending:
        positions = pending.pop()
        index = sum(positions)
        deepest = max(deepest, index)
        if index == len(observed):
            return []
        for number, stream in enumerate(streams):
            at = positions[number]
            if at < len(stream.words) and stream.words[at] == tuple(observed[index]):
                following = positions[:number] + (at + 1,) + positions[number + 1:]
                if following not in seen:
                    seen.add(following)
                    pending.append(following)
    tag, data = observed[deepest]
    return [f"word {deepest} (tag {tag}, data {data:#010x}) fits no source's next word"]
