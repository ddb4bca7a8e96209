"""Transaction-level reference model of Murau-ACKGEN."""

from dataclasses import dataclass, replace
import zlib

QP_COUNT = 1024
PSN_BITS = 24
PSN_MASK = (1 << PSN_BITS) - 1
PSN_HALF = 1 << (PSN_BITS - 1)

# decision kinds
ACCEPTED = 0
LAST = 1
READ = 2
RNR = 3
NAK = 4
READ_LAST = 5
READ_KINDS = (READ, READ_LAST)

# syndrome classes
SYNDROME_ACK = 0x00
SYNDROME_RNR = 0x20
SYNDROME_NONE = 0x40
SYNDROME_NAK = 0x60
NAK_PSN_SEQUENCE = 0

OPCODE_RC_ACKNOWLEDGE = 0x11
HEADER_BYTES = 16
HEADER_WIDTH = 170
DECISION_WIDTH = 48

IN_ORDER = "in order"
AHEAD = "ahead"
DUPLICATE = "duplicate"


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Decision:
    qp: int
    psn: int
    ack_req: int = 0
    kind: int = ACCEPTED
    code: int = 0
    credits: int = 0

    @property
    def result(self):
        return (self.code << 3) | self.kind

    @property
    def psn_count(self):
        return ((self.code << 5) | self.credits) + 1

    def encode(self):
        return (self.qp
                | self.psn << 10
                | self.ack_req << 34
                | self.kind << 35
                | self.code << 38
                | self.credits << 43)

    @classmethod
    def decode(cls, word):
        return cls(qp=field(word, 0, 10),
                   psn=field(word, 10, 24),
                   ack_req=field(word, 34, 1),
                   kind=field(word, 35, 3),
                   code=field(word, 38, 5),
                   credits=field(word, 43, 5))

    @classmethod
    def read(cls, qp, psn, psn_count, last=True):
        length = psn_count - 1
        return cls(qp=qp, psn=psn, kind=READ_LAST if last else READ,
                   code=length >> 5, credits=length & 0x1F)


@dataclass(frozen=True)
class QpState:
    epsn: int = 0
    msn: int = 0
    syndrome: int = SYNDROME_NONE
    count: int = 0
    age: int = 0
    nak_sent: int = 0

    def pack(self):
        return (self.epsn
                | self.msn << 24
                | self.syndrome << 48
                | self.count << 56
                | self.age << 60
                | self.nak_sent << 63)

    @classmethod
    def unpack(cls, word):
        return cls(epsn=field(word, 0, 24),
                   msn=field(word, 24, 24),
                   syndrome=field(word, 48, 8),
                   count=field(word, 56, 4),
                   age=field(word, 60, 3),
                   nak_sent=field(word, 63, 1))


IDLE_STATE = QpState()


@dataclass(frozen=True)
class Context:
    remote_qpn: int = 0
    dest: int = 0

    def pack(self):
        return self.remote_qpn | self.dest << 24

    @classmethod
    def unpack(cls, word):
        return cls(remote_qpn=field(word, 0, 24), dest=field(word, 24, 10))


def classify(psn, epsn):
    distance = (psn - epsn) & PSN_MASK
    if distance == 0:
        return IN_ORDER
    if distance < PSN_HALF:
        return AHEAD
    return DUPLICATE


def made_due(state, syndrome, **changes):
    return replace(state, syndrome=syndrome, count=0, age=0, **changes), True


def apply_decision(state, decision, coalesce):
    """Return the new state and whether the decision made a response due."""
    kind = decision.kind
    if kind > READ_LAST:
        return state, False

    order = classify(decision.psn, state.epsn)

    # ahead and duplicate
    if order == AHEAD:
        if state.nak_sent:
            return state, False
        return made_due(state, SYNDROME_NAK | NAK_PSN_SEQUENCE, nak_sent=1)
    if order == DUPLICATE:
        if state.nak_sent or kind in READ_KINDS:
            return state, False
        return made_due(state, SYNDROME_ACK | decision.credits)

    # in order
    if kind == RNR:
        return made_due(state, SYNDROME_RNR | decision.code, nak_sent=1)
    if kind == NAK:
        return made_due(state, SYNDROME_NAK | decision.code, nak_sent=1)
    if kind in READ_KINDS:
        return replace(state,
                       epsn=(state.epsn + decision.psn_count) & PSN_MASK,
                       msn=(state.msn + (kind == READ_LAST)) & PSN_MASK,
                       syndrome=SYNDROME_NONE,
                       count=0, age=0, nak_sent=0), False

    count = state.count + 1
    state = replace(state,
                    epsn=(state.epsn + 1) & PSN_MASK,
                    msn=(state.msn + (kind == LAST)) & PSN_MASK,
                    syndrome=SYNDROME_ACK | decision.credits,
                    count=count & 0xF, nak_sent=0)
    if decision.ack_req or count >= coalesce:
        return made_due(state, state.syndrome)
    return state, False


def sweep_step(state, age_limit):
    if state.count == 0:
        return state, False
    age = state.age + 1
    if age >= age_limit:
        return made_due(state, state.syndrome)
    return replace(state, age=age & 0x7), False


def load_state(epsn, msn):
    return QpState(epsn=epsn & PSN_MASK, msn=msn & PSN_MASK)


def header_psn(state):
    if state.syndrome & 0xE0 == SYNDROME_ACK:
        return (state.epsn - 1) & PSN_MASK
    return state.epsn


def header_bytes(state, context, pkey):
    psn = header_psn(state)
    return bytes([
        OPCODE_RC_ACKNOWLEDGE,
        0x00,
        (pkey >> 8) & 0xFF, pkey & 0xFF,
        0x00,
        (context.remote_qpn >> 16) & 0xFF,
        (context.remote_qpn >> 8) & 0xFF,
        context.remote_qpn & 0xFF,
        0x00,
        (psn >> 16) & 0xFF, (psn >> 8) & 0xFF, psn & 0xFF,
        state.syndrome,
        (state.msn >> 16) & 0xFF, (state.msn >> 8) & 0xFF, state.msn & 0xFF,
    ])


def header_crc(header):
    # The ICRC masks the BTH's FECN, BECN and Resv6 byte with ones.
    masked = bytearray(header)
    masked[4] = 0xFF
    return zlib.crc32(bytes(masked))


def header_word(state, context, pkey):
    """Return the 170-bit header word, or None when nothing is to be sent."""
    if state.syndrome == SYNDROME_NONE:
        return None
    header = header_bytes(state, context, pkey)
    return (int.from_bytes(header, "little")
            | header_crc(header) << 128
            | context.dest << 160)


def split_header(word):
    header = field(word, 0, 128).to_bytes(HEADER_BYTES, "little")
    return header, field(word, 128, 32), field(word, 160, 10)


# register map
ID = 0x00
CONTROL = 0x01
COALESCE = 0x02
AGE = 0x03
SWEEP_WAIT = 0x04
P_KEY = 0x05
STATUS = 0x06
CTX_QP = 0x08
CTX_REMOTE = 0x09
CTX_DEST = 0x0A
CTX_EPSN = 0x0B
CTX_MSN = 0x0C
CTX_LOAD = 0x0D
BIST_STATUS = 0x10

ID_VALUE = 0x41434B01

# writable registers with their reset value and field mask
WRITABLE = {
    CONTROL: (0x00000001, 0x00000001),
    COALESCE: (8, 0xF),
    AGE: (4, 0x7),
    SWEEP_WAIT: (64, 0xFF),
    P_KEY: (0xFFFF, 0xFFFF),
    CTX_QP: (0, 0x3FF),
    CTX_REMOTE: (0, 0xFFFFFF),
    CTX_DEST: (0, 0x3FF),
    CTX_EPSN: (0, 0xFFFFFF),
    CTX_MSN: (0, 0xFFFFFF),
}
READ_ONLY = (ID, STATUS, BIST_STATUS)
ADDRESSES = frozenset(WRITABLE) | frozenset(READ_ONLY) | {CTX_LOAD}

BIST_DONE = 1 << 16
BIST_RUNNING = 1 << 17


@dataclass(frozen=True)
class RingWord:
    data: int = 0
    address: int = 0
    tag: int = 0
    hops: int = 0
    write: int = 0
    response: int = 0
    error: int = 0
    upper: int = 0

    def encode(self):
        return (self.data
                | self.address << 32
                | self.tag << 40
                | self.hops << 48
                | self.write << 52
                | self.response << 53
                | self.error << 54
                | self.upper << 55)

    @classmethod
    def decode(cls, word):
        return cls(data=field(word, 0, 32),
                   address=field(word, 32, 8),
                   tag=field(word, 40, 8),
                   hops=field(word, 48, 4),
                   write=field(word, 52, 1),
                   response=field(word, 53, 1),
                   error=field(word, 54, 1),
                   upper=field(word, 55, 9))

    def is_own(self):
        return not self.response and self.hops == 0


def pass_on(word):
    if word.response:
        return word
    return replace(word, hops=word.hops - 1)


def ring_response(request, data, error):
    # Bits 63:55 of a response that the node builds are zero.
    return RingWord(data=data, address=request.address, tag=request.tag,
                    hops=0, write=request.write, response=1, error=error)


class Ackgen:
    """Registers, contexts and QP state, with due responses kept as a set."""

    def __init__(self):
        self.contexts = [Context() for _ in range(QP_COUNT)]
        self.bist_status = 0
        self.reset()

    # core reset
    def reset(self):
        self.registers = {address: value for address, (value, _) in WRITABLE.items()}
        self.states = [IDLE_STATE] * QP_COUNT
        self.ready = set()
        self.sweep_qp = 0

    @property
    def enabled(self):
        return self.registers[CONTROL] & 1

    @property
    def pending_count(self):
        return sum(1 for state in self.states if state.count)

    def update(self, qp, state, due):
        self.states[qp] = state
        if due:
            self.ready.add(qp)
        return due

    # operations
    def decide(self, decision):
        if isinstance(decision, int):
            decision = Decision.decode(decision)
        state, due = apply_decision(self.states[decision.qp], decision,
                                    self.registers[COALESCE])
        return self.update(decision.qp, state, due)

    def sweep(self):
        """One sweep step, or None while no QP has a count above 0."""
        if not self.pending_count:
            return None
        qp = self.sweep_qp
        self.sweep_qp = (qp + 1) % QP_COUNT
        state, due = sweep_step(self.states[qp], self.registers[AGE])
        self.update(qp, state, due)
        return qp

    def load(self, qp):
        self.contexts[qp] = Context(self.registers[CTX_REMOTE], self.registers[CTX_DEST])
        self.states[qp] = load_state(self.registers[CTX_EPSN], self.registers[CTX_MSN])

    def header(self, qp):
        """Build the header of a due QP from its state now, or None if it is dropped."""
        self.ready.remove(qp)
        if self.contexts[qp] is None:
            raise ValueError(f"context of QP {qp} was destroyed by BIST and not loaded again")
        return header_word(self.states[qp], self.contexts[qp], self.registers[P_KEY])

    def bist(self, fail=0):
        self.ready.clear()
        self.states = [IDLE_STATE] * QP_COUNT
        self.contexts = [None] * QP_COUNT
        self.bist_status = BIST_DONE | (fail & 0xFFF)

    # register access
    def read_register(self, address):
        if address not in ADDRESSES:
            return 0, 1
        if address == ID:
            return ID_VALUE, 0
        if address == STATUS:
            return (self.enabled | self.pending_count << 16), 0
        if address == BIST_STATUS:
            return self.bist_status, 0
        if address == CTX_LOAD:
            return 0, 0
        return self.registers[address], 0

    def write_register(self, address, data):
        if address not in ADDRESSES:
            return 1
        if address == CONTROL and data & 2:
            self.bist()
        if address in WRITABLE:
            self.registers[address] = data & WRITABLE[address][1]
        if address == CTX_LOAD:
            self.load(self.registers[CTX_QP])
        return 0

    def ring(self, word):
        """Handle a word arriving at the node and return the word that leaves."""
        if isinstance(word, int):
            word = RingWord.decode(word)
        if not word.is_own():
            return pass_on(word)
        if word.write:
            error = self.write_register(word.address, word.data)
            return ring_response(word, 0 if error else word.data, error)
        data, error = self.read_register(word.address)
        return ring_response(word, data, error)
