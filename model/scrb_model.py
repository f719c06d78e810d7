from collections import deque
from dataclasses import dataclass, field

# GF(2^8) ARITHMETIC

POLYNOMIAL = 0x11D
GENERATOR = 2
ORDER = 255


def _build_tables():
    exp = [0] * (2 * ORDER)
    log = [None] * 256
    value = 1
    for power in range(ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= POLYNOMIAL
    for power in range(ORDER, 2 * ORDER):
        exp[power] = exp[power - ORDER]
    return exp, log


EXP, LOG = _build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow2(power):
    return EXP[power % ORDER]


def gf_log(value):
    if not 0 < value < 256:
        raise ValueError(f"no logarithm of {value:#x}")
    return LOG[value]


def gf_inv(value):
    return EXP[(ORDER - gf_log(value)) % ORDER]


# Byte maps for bytes.translate, one per data member: x -> 2^i x
SCALE = [bytes(gf_mul(gf_pow2(member), x) for x in range(256)) for member in range(14)]

# STRIPE GEOMETRY

STRIP_BYTES = 4096
BEAT_BYTES = 16
BEATS = STRIP_BYTES // BEAT_BYTES
P_MEMBER = 14
Q_MEMBER = 15
MIN_MEMBERS = 4
MAX_MEMBERS = 16


def check_members(n):
    if not MIN_MEMBERS <= n <= MAX_MEMBERS:
        raise ValueError(f"a stripe has 4 to 16 members, not {n}")


def member_codes(n):
    check_members(n)
    return list(range(n - 2)) + [P_MEMBER, Q_MEMBER]


def member_set(n):
    mask = 0
    for code in member_codes(n):
        mask |= 1 << code
    return mask


def beat_word(strip, beat):
    return int.from_bytes(strip[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)], "little")


def strip_to_words(strip):
    if len(strip) != STRIP_BYTES:
        raise ValueError(f"a strip is {STRIP_BYTES} bytes, not {len(strip)}")
    return [beat_word(strip, beat) for beat in range(BEATS)]


def words_to_strip(words):
    if len(words) != BEATS:
        raise ValueError(f"a strip is {BEATS} beats, not {len(words)}")
    return b"".join(word.to_bytes(BEAT_BYTES, "little") for word in words)


def xor_bytes(a, b):
    return (int.from_bytes(a, "little") ^ int.from_bytes(b, "little")).to_bytes(len(a), "little")


def contribution(member, data):
    # What one member adds to (S_P, S_Q) for the bytes in data
    if member == P_MEMBER:
        return data, bytes(len(data))
    if member == Q_MEMBER:
        return bytes(len(data)), data
    return data, data.translate(SCALE[member])


def syndromes(n, strips):
    codes = member_codes(n)
    if sorted(strips) != sorted(codes):
        raise ValueError(f"members {sorted(strips)} do not match a stripe of {n}")
    sp = bytes(STRIP_BYTES)
    sq = bytes(STRIP_BYTES)
    for code in codes:
        part_p, part_q = contribution(code, bytes(strips[code]))
        sp = xor_bytes(sp, part_p)
        sq = xor_bytes(sq, part_q)
    return sp, sq


def parity(n, data):
    """Stored P and Q that make a stripe clean, from its data strips."""
    p = bytes(STRIP_BYTES)
    q = bytes(STRIP_BYTES)
    for member in range(n - 2):
        part_p, part_q = contribution(member, bytes(data[member]))
        p = xor_bytes(p, part_p)
        q = xor_bytes(q, part_q)
    return p, q


# BYTE CLASSES AND VERDICT

BOTH_ZERO = 0
P_ONLY = 1
Q_ONLY = 2
BOTH_NONZERO = 3

CLEAN = 0
P_BAD = 1
Q_BAD = 2
DATA_BAD = 3
UNCORRECTABLE = 4
STALE_REQUEUED = 5
STALE_DROPPED = 6
PROTOCOL_ERROR = 7

VERDICT_NAMES = {
    CLEAN: "clean",
    P_BAD: "P bad",
    Q_BAD: "Q bad",
    DATA_BAD: "data strip z",
    UNCORRECTABLE: "uncorrectable",
    STALE_REQUEUED: "stale, requeued",
    STALE_DROPPED: "stale, dropped",
    PROTOCOL_ERROR: "protocol error",
}


def classify(sp, sq):
    """Class of one byte position, and z for a both-nonzero byte."""
    if sp == 0 and sq == 0:
        return BOTH_ZERO, None
    if sq == 0:
        return P_ONLY, None
    if sp == 0:
        return Q_ONLY, None
    return BOTH_NONZERO, (LOG[sq] - LOG[sp]) % ORDER


@dataclass(frozen=True)
class Localization:
    verdict: int
    z: int                   # 0 unless the verdict is DATA_BAD
    bad_bytes: int
    correction: bytes = None


def localize(n, sp, sq):
    check_members(n)
    counts = [0, 0, 0, 0]
    zs = set()
    for byte_p, byte_q in zip(sp, sq):
        kind, z = classify(byte_p, byte_q)
        counts[kind] += 1
        if z is not None:
            zs.add(z)
    bad = STRIP_BYTES - counts[BOTH_ZERO]

    if bad == 0:
        return Localization(CLEAN, 0, 0)
    if counts[P_ONLY] == bad:
        return Localization(P_BAD, 0, bad, bytes(sp))
    if counts[Q_ONLY] == bad:
        return Localization(Q_BAD, 0, bad, bytes(sq))
    if counts[BOTH_NONZERO] == bad and len(zs) == 1:
        z = zs.pop()
        if z < n - 2:
            return Localization(DATA_BAD, z, bad, bytes(sp))
    return Localization(UNCORRECTABLE, 0, bad)


def final_verdict(syndrome_verdict, stale=False, retry=0, retry_limit=3, flags=0):
    if stale:
        return STALE_DROPPED if retry >= retry_limit else STALE_REQUEUED
    if flags:
        return PROTOCOL_ERROR
    return syndrome_verdict


def apply_correction(strip, correction):
    return xor_bytes(bytes(strip), correction)


# STATUS RECORD

FLAG_MEMBER = 1 << 0
FLAG_LATE = 1 << 1
FLAG_DUPLICATE = 1 << 2
FLAG_ORDER = 1 << 3
FLAG_TIMEOUT = 1 << 4
FLAG_NAMES = {
    FLAG_MEMBER: "member",
    FLAG_LATE: "late",
    FLAG_DUPLICATE: "duplicate",
    FLAG_ORDER: "order",
    FLAG_TIMEOUT: "timeout",
}

# (name, low bit, width)
RECORD_FIELDS = (
    ("stripe", 0, 32),
    ("members", 32, 4),      # N-1
    ("verdict", 36, 4),
    ("z", 40, 4),
    ("retry", 44, 4),
    ("tag", 48, 2),
    ("follows", 50, 1),
    ("flags", 56, 5),
    ("bad_bytes", 64, 13),
)
RECORD_USED = sum(((1 << width) - 1) << low for _, low, width in RECORD_FIELDS)


@dataclass(frozen=True)
class StatusRecord:
    stripe: int
    members: int
    verdict: int
    z: int = 0
    retry: int = 0
    tag: int = 0
    follows: int = 0
    flags: int = 0
    bad_bytes: int = 0

    def pack(self):
        word = 0
        for name, low, width in RECORD_FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"record field {name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        if word >> 128 or word & ~RECORD_USED:
            raise ValueError(f"record {word:032x} has reserved bits set")
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in RECORD_FIELDS}
        return cls(**values)

    @property
    def n(self):
        return self.members + 1


def make_record(stripe, n, localization, tag=0, retry=0, stale=False, retry_limit=3, flags=0):
    """Status record and correction strip (or None) of one stripe."""
    verdict = final_verdict(localization.verdict, stale, retry, retry_limit, flags)
    correction = localization.correction if verdict in (P_BAD, Q_BAD, DATA_BAD) else None
    record = StatusRecord(
        stripe=stripe,
        members=n - 1,
        verdict=verdict,
        z=localization.z if verdict == DATA_BAD else 0,
        retry=retry,
        tag=tag,
        follows=int(correction is not None),
        flags=flags,
        bad_bytes=localization.bad_bytes,
    )
    return record, correction


def scrub(stripe, n, strips, **options):
    sp, sq = syndromes(n, strips)
    return make_record(stripe, n, localize(n, sp, sq), **options)


@dataclass(frozen=True)
class EgressBeat:
    data: int
    user: int
    last: int


def egress_beats(record, correction=None):
    if bool(record.follows) != (correction is not None):
        raise ValueError("the record's strip bit does not match the correction")
    beats = [EgressBeat(record.pack(), 1, int(correction is None))]
    if correction is not None:
        words = strip_to_words(correction)
        for beat, word in enumerate(words):
            beats.append(EgressBeat(word, 0, int(beat == BEATS - 1)))
    return beats


# FILL AND PROTOCOL CHECKS

@dataclass(frozen=True)
class Beat:
    tag: int
    member: int
    offset: int
    data: int = 0            # 128-bit tdata

    @property
    def tuser(self):
        return (self.tag << 12) | (self.member << 8) | self.offset

    @classmethod
    def from_tuser(cls, tuser, data=0):
        return cls((tuser >> 12) & 0x3, (tuser >> 8) & 0xF, tuser & 0xFF, data)


ACCEPT = "accept"
DROP = "drop"
FOREIGN = "foreign"
WAIT = "wait"


@dataclass(frozen=True)
class Outcome:
    action: str
    flag: int = 0


@dataclass
class _Fill:
    n: int
    stripe: int = 0
    sequence: int = 0        # request order
    started: bool = False    # the stripe holds its syndrome buffer
    ended: bool = False
    flags: int = 0
    arrived: list = field(default_factory=lambda: [0] * BEATS)
    drained: list = field(default_factory=lambda: [False] * BEATS)
    sp: bytearray = field(default_factory=lambda: bytearray(STRIP_BYTES))
    sq: bytearray = field(default_factory=lambda: bytearray(STRIP_BYTES))


class FillChecker:
    # An offset counts as drained as soon as its last member arrives. The
    # block drains a few cycles later, so a repeated beat inside that gap can
    # be flagged duplicate by the block where this model says late.

    def __init__(self):
        self.fills = [None] * 4
        self.holder = [None, None]   # tag holding each buffer pair
        self.foreign_beats = 0
        self.requests = 0

    def allocate(self, tag, n, stripe=0):
        if self.fills[tag] is not None:
            raise ValueError(f"tag {tag} is still allocated")
        check_members(n)
        self.fills[tag] = _Fill(n, stripe, self.requests)
        self.requests += 1

    def commit(self, tag):
        """Releases the lock entry and returns the stripe's flags as frozen."""
        fill = self._fill(tag)
        if not fill.ended:
            raise ValueError(f"tag {tag} commits before its fill has ended")
        self.fills[tag] = None
        return fill.flags

    def release_buffer(self, tag):
        """Frees the pair once the stripe's output is sent; False if the tag held none."""
        if self.holder[tag & 1] != tag:
            return False
        self.holder[tag & 1] = None
        return True

    def cycle(self, beat0=None, beat1=None):
        """Outcomes of the beats taken from both ports in one cycle."""
        out0 = self._beat(beat0, None) if beat0 is not None else None
        same = beat0 if out0 is not None and out0.action == ACCEPT else None
        out1 = self._beat(beat1, same) if beat1 is not None else None
        return out0, out1

    def beat(self, beat):
        return self._beat(beat, None)

    def _beat(self, beat, port0_accepted):
        fill = self.fills[beat.tag]
        if fill is None:
            self.foreign_beats += 1
            return Outcome(FOREIGN)
        if fill.ended:
            return self._drop(fill, FLAG_LATE)

        if not fill.started:
            earlier = self.fills[beat.tag ^ 2]
            if earlier is not None and earlier.sequence < fill.sequence and not earlier.ended:
                return self._drop(fill, FLAG_ORDER)
            if self.holder[beat.tag & 1] is not None:
                return Outcome(WAIT)
            self.holder[beat.tag & 1] = beat.tag
            fill.started = True

        bit = 1 << beat.member
        if not bit & member_set(fill.n):
            return self._drop(fill, FLAG_MEMBER)

        # Port 0's beat may have completed the offset in this cycle, so the
        # same beat on port 1 is checked before the drained map.
        if port0_accepted is not None and (
                (port0_accepted.tag, port0_accepted.member, port0_accepted.offset)
                == (beat.tag, beat.member, beat.offset)):
            return self._drop(fill, FLAG_DUPLICATE)
        if fill.drained[beat.offset]:
            return self._drop(fill, FLAG_LATE)
        if fill.arrived[beat.offset] & bit:
            return self._drop(fill, FLAG_DUPLICATE)

        fill.arrived[beat.offset] |= bit
        self._fold(fill, beat)
        if fill.arrived[beat.offset] == member_set(fill.n):
            self._drain(fill, beat.offset)
        return Outcome(ACCEPT)

    def timeout_entry(self, tag, offset):
        """An idle entry was closed: its partial syndromes are discarded."""
        fill = self._fill(tag)
        if fill.drained[offset]:
            raise ValueError(f"offset {offset} of tag {tag} has no open entry")
        self._discard(fill, offset)
        fill.flags |= FLAG_TIMEOUT
        self._drain(fill, offset)

    def timeout_stripe(self, tag):
        fill = self._fill(tag)
        if fill.ended:
            raise ValueError(f"tag {tag} has already ended its fill")
        for offset in range(BEATS):
            if not fill.drained[offset]:
                self._discard(fill, offset)
                self._drain(fill, offset)
        fill.flags |= FLAG_TIMEOUT

    def flags(self, tag):
        return self._fill(tag).flags

    def ended(self, tag):
        return self._fill(tag).ended

    def syndromes(self, tag):
        fill = self._fill(tag)
        return bytes(fill.sp), bytes(fill.sq)

    def localize(self, tag):
        fill = self._fill(tag)
        if not fill.ended:
            raise ValueError(f"tag {tag} is still filling")
        return localize(fill.n, bytes(fill.sp), bytes(fill.sq))

    def _fill(self, tag):
        fill = self.fills[tag]
        if fill is None:
            raise ValueError(f"tag {tag} is not allocated")
        return fill

    @staticmethod
    def _drop(fill, flag):
        fill.flags |= flag
        return Outcome(DROP, flag)

    @staticmethod
    def _fold(fill, beat):
        data = beat.data.to_bytes(BEAT_BYTES, "little")
        part_p, part_q = contribution(beat.member, data)
        low = BEAT_BYTES * beat.offset
        for k in range(BEAT_BYTES):
            fill.sp[low + k] ^= part_p[k]
            fill.sq[low + k] ^= part_q[k]

    @staticmethod
    def _discard(fill, offset):
        low = BEAT_BYTES * offset
        fill.sp[low:low + BEAT_BYTES] = bytes(BEAT_BYTES)
        fill.sq[low:low + BEAT_BYTES] = bytes(BEAT_BYTES)

    @staticmethod
    def _drain(fill, offset):
        fill.drained[offset] = True
        if all(fill.drained):
            fill.ended = True


# LOCK TABLE AND WRITE NOTIFY

NOTIFY_LATENCY = 3


def notify_hits(notify_edge, alloc_edge, commit_edge=None):
    """Meeting rule of one notify and one lock entry; a hit makes the record stale."""
    return alloc_edge <= notify_edge and (commit_edge is None or commit_edge > notify_edge)


@dataclass
class LockEntry:
    valid: bool = False
    stale: bool = False
    stripe: int = 0
    members: int = 0         # N-1
    retry: int = 0


@dataclass(frozen=True)
class Answer:
    port: int
    edge: int                # edge at which the host samples ack and hit
    hit: bool


@dataclass(frozen=True)
class Commit:
    tag: int
    stripe: int
    members: int
    retry: int
    stale: bool
    verdict: int = None      # 5 or 6 for a stale record, else None
    requeue: tuple = None    # (stripe, N-1, retry) for the requeue queue


class LockTable:
    def __init__(self, retry_limit=3):
        self.retry_limit = retry_limit
        self.entries = [LockEntry() for _ in range(4)]
        self.edge = None

    def reset(self):
        self.entries = [LockEntry() for _ in range(4)]

    def step(self, edge, allocate=None, commit=None, notifies=()):
        """Events of one rising edge.

        allocate is (tag, stripe, N-1, retry), commit is a tag and notifies
        is a list of (port, stripe). A release at this edge and an allocation
        at this edge are both seen by the notifies of this edge, and the
        stale bit of a commit includes every notify before this edge.
        """
        if self.edge is not None and edge <= self.edge:
            raise ValueError(f"edge {edge} does not follow edge {self.edge}")
        self.edge = edge

        result = None
        if commit is not None:
            result = self._commit(commit)
        if allocate is not None:
            self._allocate(*allocate)

        answers = []
        for port, stripe in notifies:
            hit = False
            for entry in self.entries:
                if entry.valid and entry.stripe == stripe:
                    entry.stale = True
                    hit = True
            answers.append(Answer(port, edge + NOTIFY_LATENCY, hit))
        return result, answers

    def valid_mask(self):
        return sum(1 << tag for tag, entry in enumerate(self.entries) if entry.valid)

    def _allocate(self, tag, stripe, members, retry):
        if self.entries[tag].valid:
            raise ValueError(f"lock entry {tag} is already valid")
        self.entries[tag] = LockEntry(True, False, stripe, members, retry)

    def _commit(self, tag):
        entry = self.entries[tag]
        if not entry.valid:
            raise ValueError(f"lock entry {tag} is not valid")
        verdict = None
        requeue = None
        if entry.stale:
            if entry.retry >= self.retry_limit:
                verdict = STALE_DROPPED
            else:
                verdict = STALE_REQUEUED
                requeue = (entry.stripe, entry.members, entry.retry + 1)
        self.entries[tag] = LockEntry()
        return Commit(tag, entry.stripe, entry.members, entry.retry, entry.stale, verdict, requeue)


# STRIPE QUEUE

DESCRIPTOR_PLACES = 8
REQUEUE_PLACES = 4


class StripeQueue:
    def __init__(self):
        self.reset()

    def reset(self):
        self.descriptors = deque()
        self.requeues = deque()
        self.next_tag = 0

    def push(self, stripe, members):
        """Firmware push of {stripe, N-1}; False when refused."""
        if members < MIN_MEMBERS - 1 or len(self.descriptors) >= DESCRIPTOR_PLACES:
            return False
        self.descriptors.append((stripe, members, 0))
        return True

    def requeue(self, stripe, members, retry):
        if len(self.requeues) >= REQUEUE_PLACES:
            raise ValueError("requeue queue overflow")
        self.requeues.append((stripe, members, retry))

    def peek(self, enable, lock):
        """Next fetch request (tag, stripe, N-1, retry), or None."""
        if not enable or lock.entries[self.next_tag].valid:
            return None
        source = self.requeues or self.descriptors
        if not source:
            return None
        return (self.next_tag,) + source[0]

    def take(self, enable, lock):
        request = self.peek(enable, lock)
        if request is not None:
            (self.requeues or self.descriptors).popleft()
            self.next_tag = (self.next_tag + 1) % 4
        return request


# REGISTER RING

HEADER_REPLY = 1 << 31
HEADER_WRITE = 1 << 30
HEADER_ERROR = 1 << 29
HEADER_USED = HEADER_REPLY | HEADER_WRITE | HEADER_ERROR | (0xFF << 16) | 0xFF


@dataclass(frozen=True)
class Header:
    reply: bool = False
    write: bool = False
    error: bool = False
    hops: int = 0
    address: int = 0

    def encode(self):
        if not 0 <= self.hops < 256 or not 0 <= self.address < 256:
            raise ValueError("hop count and address are 8 bits")
        word = (self.hops << 16) | self.address
        if self.reply:
            word |= HEADER_REPLY
        if self.write:
            word |= HEADER_WRITE
        if self.error:
            word |= HEADER_ERROR
        return word

    @classmethod
    def decode(cls, word):
        return cls(
            reply=bool(word & HEADER_REPLY),
            write=bool(word & HEADER_WRITE),
            error=bool(word & HEADER_ERROR),
            hops=(word >> 16) & 0xFF,
            address=word & 0xFF,
        )


RO = "RO"
RW = "RW"
WO = "WO"
RING = "ring"
CORE = "core"


@dataclass(frozen=True)
class Register:
    name: str
    access: str
    domain: str
    reset: int               # None where the map gives no reset value
    mask: int = 0xFFFFFFFF


REGISTERS = {
    0x00: Register("ID", RO, RING, 0x53435242),
    0x01: Register("CONTROL", RW, RING, 0x1, 0x1),
    0x02: Register("ENTRY_TIMEOUT", RW, RING, 0x1000, 0xFFFF),
    0x03: Register("STRIPE_TIMEOUT", RW, RING, 0x10000, 0xFFFFFF),
    0x04: Register("RETRY_LIMIT", RW, RING, 0x3, 0xF),
    0x05: Register("DESC_STRIPE", RW, RING, 0x0),
    0x06: Register("DESC_PUSH", WO, CORE, None, 0xF),
    0x07: Register("STATUS", RO, CORE, 0x0, 0x7FF),
    0x08: Register("RING_STATUS", RO, RING, None, 0x1),
    0x10: Register("STRIPES", RO, CORE, 0),
    0x11: Register("CLEAN", RO, CORE, 0),
    0x12: Register("P_BAD", RO, CORE, 0),
    0x13: Register("Q_BAD", RO, CORE, 0),
    0x14: Register("DATA_BAD", RO, CORE, 0),
    0x15: Register("UNCORRECTABLE", RO, CORE, 0),
    0x16: Register("STALE", RO, CORE, 0),
    0x17: Register("DROPPED", RO, CORE, 0),
    0x18: Register("PROTOCOL", RO, CORE, 0),
    0x19: Register("NOTIFY_HITS", RO, CORE, 0),
    0x1A: Register("FOREIGN_BEATS", RO, CORE, 0),
}
ADDRESS = {register.name: address for address, register in REGISTERS.items()}
CONFIG_NAMES = ("CONTROL", "ENTRY_TIMEOUT", "STRIPE_TIMEOUT", "RETRY_LIMIT")
VERDICT_COUNTERS = ("CLEAN", "P_BAD", "Q_BAD", "DATA_BAD", "UNCORRECTABLE",
                    "STALE", "DROPPED", "PROTOCOL")
COUNTER_NAMES = ("STRIPES",) + VERDICT_COUNTERS + ("NOTIFY_HITS", "FOREIGN_BEATS")


def config_reset():
    return {name: REGISTERS[ADDRESS[name]].reset for name in CONFIG_NAMES}


class CoreDomain:
    """Core registers: the configuration copy, the queues, the lock table and the counters."""

    def __init__(self):
        self.in_reset = False
        self.reset()

    def reset(self):
        self.config = config_reset()
        self.queue = StripeQueue()
        self.lock = LockTable(self.config["RETRY_LIMIT"])
        self.counters = {name: 0 for name in COUNTER_NAMES}

    def set_config(self, name, value):
        self.config[name] = value
        if name == "RETRY_LIMIT":
            self.lock.retry_limit = value

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def count_record(self, verdict):
        self.count("STRIPES")
        self.count(VERDICT_COUNTERS[verdict])

    def status(self):
        return (len(self.queue.descriptors)
                | self.lock.valid_mask() << 4
                | len(self.queue.requeues) << 8)

    def read(self, name):
        if name == "STATUS":
            return self.status()
        return self.counters[name]


class RingNode:
    """One node of the register ring with the block's registers behind it."""

    def __init__(self, core=None):
        self.core = core if core is not None else CoreDomain()
        self.ring_reset()

    def ring_reset(self):
        self.registers = {address: register.reset for address, register in REGISTERS.items()
                          if register.domain == RING and register.access != RO}
        self.resend()

    def core_reset_begin(self):
        self.core.in_reset = True
        self.core.reset()

    def core_reset_end(self):
        self.core.in_reset = False
        self.resend()

    def resend(self):
        if self.core.in_reset:
            return
        for name in CONFIG_NAMES:
            self.core.set_config(name, self.registers[ADDRESS[name]])

    def forward(self, header_word, data_word):
        """The packet that leaves this node for a packet that enters it."""
        header = Header.decode(header_word)
        if header.reply:
            return header_word, data_word
        if header.hops:
            return (header_word & ~(0xFF << 16)) | ((header.hops - 1) << 16), data_word
        error, value = self.serve(header.write, header.address, data_word)
        reply = Header(reply=True, write=header.write, error=error, hops=0,
                       address=header.address)
        return reply.encode(), value

    def serve(self, write, address, data):
        """(error, data flit of the reply) for a request taken by this node."""
        register = REGISTERS.get(address)
        echo = data if write else 0
        if register is None:
            return True, echo
        if register.domain == CORE and self.core.in_reset:
            return True, echo
        if write:
            return self._write(address, register, data), data
        return self._read(address, register)

    def _write(self, address, register, data):
        if register.access == RO:
            return True
        if register.name == "DESC_PUSH":
            stripe = self.registers[ADDRESS["DESC_STRIPE"]]
            return not self.core.queue.push(stripe, data & register.mask)
        value = data & register.mask
        self.registers[address] = value
        if register.name in CONFIG_NAMES and not self.core.in_reset:
            self.core.set_config(register.name, value)
        return False

    def _read(self, address, register):
        if register.access == WO:
            return True, 0
        if register.name == "ID":
            return False, register.reset
        if register.name == "RING_STATUS":
            return False, int(self.core.in_reset)
        if register.domain == RING:
            return False, self.registers[address]
        return False, self.core.read(register.name)


def request(address, write=False, hops=0):
    return Header(write=write, hops=hops, address=address).encode()
