# Reference model of one Neston-VXU instance

import copy
from collections import deque

ROWS = 256
BEATS = 64
SLOTS = 12
PAIRS = 26
PROGRAM_WORDS = 128
MASK64 = (1 << 64) - 1
ALL_ROWS = (1 << ROWS) - 1

EMPTY = "empty"
FULL = "full"

# Opcodes
END = 0x00
ADD = 0x01
SUB = 0x02
MIN = 0x03
MAX = 0x04
MUL = 0x05
SCALE = 0x06
EQ = 0x08
NE = 0x09
LT = 0x0A
LE = 0x0B
GT = 0x0C
GE = 0x0D
AND = 0x10
OR = 0x11
NOT = 0x12
ISNULL = 0x13
SEND = 0x18
SENDB = 0x19
FREE = 0x1A
FREEB = 0x1B

LANE_OPS = (ADD, SUB, MIN, MAX, MUL, SCALE)
COMPARES = (EQ, NE, LT, LE, GT, GE)

# Ring commands and registers
PROG = 0
CONFIG = 1
READ = 2
CLEAR = 3
FRAME_WORDS = {PROG: 6, CONFIG: 3, READ: 3, CLEAR: 1}
REG_STAGE = 0
REG_CONTROL = 1
REG_READBACK = 2
CONTROL_RUN = 1
CONTROL_CLEAR = 2
CONTROL_HALT = 4
REG_RING = 0
REG_STATUS = 1
REG_SEGMENTS = 2
REG_CYCLES = 3
REG_PROGRAM0 = 4
WRITE_HEADER_GAP = 5


class ModelError(Exception):
    pass


def instruction(op, dst=0, a=0, b=0, k=0, tdest=0, release=0, reserved=0):
    return (op | dst << 6 | a << 12 | b << 18 | k << 24 | tdest << 28
            | release << 36 | reserved << 37)


def fields(word):
    return {
        "op": word & 0x3F,
        "dst": (word >> 6) & 0x3F,
        "a": (word >> 12) & 0x3F,
        "b": (word >> 18) & 0x3F,
        "k": (word >> 24) & 0xF,
        "tdest": (word >> 28) & 0xFF,
        "release": (word >> 36) & 1,
        "reserved": word >> 37,
    }


# Fields that each opcode reads
USED_FIELDS = {
    END: (),
    SCALE: ("dst", "a", "k"),
    NOT: ("dst", "a"),
    ISNULL: ("dst", "a"),
    SEND: ("a", "tdest", "release"),
    SENDB: ("a", "tdest", "release"),
    FREE: ("a",),
    FREEB: ("a",),
}
for _op in (ADD, SUB, MIN, MAX, MUL) + COMPARES + (AND, OR):
    USED_FIELDS[_op] = ("dst", "a", "b")


def legal(word):
    """Unused fields are ignored, except k, which no instruction may set above 9."""
    f = fields(word)
    op = f["op"]
    if op not in USED_FIELDS or f["reserved"] or f["k"] > 9:
        return False
    if op in LANE_OPS:
        limits = {"dst": SLOTS, "a": SLOTS, "b": SLOTS}
    elif op in COMPARES:
        limits = {"dst": PAIRS, "a": SLOTS, "b": SLOTS}
    elif op == ISNULL:
        limits = {"dst": PAIRS, "a": 64}
    elif op in (AND, OR, NOT, SENDB, FREEB):
        limits = {"dst": PAIRS, "a": PAIRS, "b": PAIRS}
    else:
        limits = {"a": SLOTS}
    for name in USED_FIELDS[op]:
        if name in limits and f[name] >= limits[name]:
            return False
    return True


def signed64(value):
    return value - (1 << 64) if value >> 63 else value


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def lane_result(op, a, b, k):
    """Value and signed overflow of one row."""
    if op == ADD:
        result = (a + b) & MASK64
        overflow = (a >> 63) == (b >> 63) and (result >> 63) != (a >> 63)
    elif op == SUB:
        result = (a - b) & MASK64
        overflow = (a >> 63) != (b >> 63) and (result >> 63) != (a >> 63)
    elif op == MIN:
        result, overflow = (a if signed64(a) <= signed64(b) else b), False
    elif op == MAX:
        result, overflow = (a if signed64(a) >= signed64(b) else b), False
    elif op == MUL:
        result, overflow = (signed32(a) * signed32(b)) & MASK64, False
    elif op == SCALE:
        result, overflow = (signed32(a) * 10 ** k) & MASK64, False
    else:
        raise ModelError("not a lane operation: %#x" % op)
    return result, overflow


def compare(op, a, b):
    a = signed64(a)
    b = signed64(b)
    return {EQ: a == b, NE: a != b, LT: a < b, LE: a <= b, GT: a > b, GE: a >= b}[op]


# Stream beats
class Beat:
    __slots__ = ("data", "user", "dest", "last")

    def __init__(self, data, user, dest, last):
        self.data = data
        self.user = user
        self.dest = dest
        self.last = last

    def word(self):
        return self.data | self.user << 256 | self.dest << 260 | self.last << 268

    def __eq__(self, other):
        return self.word() == other.word()

    def __repr__(self):
        return "Beat(%#x, user=%x, dest=%02x, last=%d)" % (
            self.data, self.user, self.dest, self.last)


def column_beats(values, valid, dest, length=BEATS, last_at=None):
    """Beats of a 64-bit column, cut or stretched to length beats."""
    if last_at is None:
        last_at = length - 1
    beats = []
    for r in range(length):
        data = 0
        user = 0
        for i in range(4):
            row = (4 * r + i) % ROWS
            data |= (values[row] & MASK64) << (64 * i)
            user |= ((valid >> row) & 1) << i
        beats.append(Beat(data, user, dest, int(r == last_at)))
    return beats


def boolean_beats(bits, valid, dest, noise=None):
    """Beats of a boolean column, with noise in bits 63:1 of each value."""
    values = []
    for row in range(ROWS):
        high = noise[row] & ~1 & MASK64 if noise else 0
        values.append(high | ((bits >> row) & 1))
    return column_beats(values, valid, dest)


def split_columns(beats):
    columns = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            columns.append(current)
            current = []
    if current:
        raise ModelError("stream ends inside a column")
    return columns


class Core:
    """Values, slot states and status of the core, one instruction at a time."""

    def __init__(self):
        self.program = [None] * PROGRAM_WORDS
        self.bank = [None] * SLOTS
        self.bitmap = [None] * 64
        self.reset()

    def reset(self):
        self.stage = 0
        self.run = 0
        self.readback = 0
        self.overflow = 0
        self.framing = 0
        self.illegal = 0
        self.halt_on_overflow = 0
        self.run_overflow = 0
        self.stopped = False
        self.pc = 0
        self.segments = 0
        self.slot_state = [EMPTY] * SLOTS
        self.pair_state = [EMPTY] * PAIRS
        self.pending = deque()
        self.taken = 0
        self.passed = []
        self.sent = []
        self.pass_marks = []
        self.send_marks = []

    # Ring-side writes and reads
    def write_program(self, address, word):
        self.program[address & 0x7F] = word & MASK64

    def configure(self, register, data):
        if register == REG_STAGE:
            self.stage = data & 0xF
        elif register == REG_CONTROL:
            if data & CONTROL_CLEAR:
                self.overflow = 0
                self.framing = 0
                self.illegal = 0
                self.run_overflow = 0
            run = data & CONTROL_RUN
            if run and not self.run:
                self.pc = 0
                self.stopped = False
                self.run_overflow = 0
            self.run = run
            self.halt_on_overflow = int(bool(data & CONTROL_HALT))
        elif register == REG_READBACK:
            self.readback = data & 0x7F
        else:
            raise ModelError("no CONFIG register %d" % register)

    def running(self):
        return int(bool(self.run) and not self.stopped)

    def status(self):
        return (self.running() | self.overflow << 1 | self.framing << 2
                | self.illegal << 3 | self.stage << 4 | self.pc << 8)

    def register(self, register):
        """Value of a READ register 1 to 7, or None where timing decides it."""
        if register == REG_STATUS:
            return self.status()
        if register == REG_SEGMENTS:
            return self.segments & 0xFFFF
        if register == REG_CYCLES:
            return None
        word = self.program[self.readback]
        if word is None:
            return None
        return (word >> (16 * (register - REG_PROGRAM0))) & 0xFFFF

    # Ingress
    def offer(self, beats):
        self.pending.extend(split_columns(beats))

    def stored(self, column):
        dest = column[0].dest
        return self.run and (dest >> 4) == self.stage

    def take_column(self, column):
        if not self.stored(column):
            self.taken += 1
            self.passed.append(column)
            self.pass_marks.append(self.taken)
            return True
        code = column[0].dest & 0xF
        states = self.slot_state if code < SLOTS else self.pair_state
        index = code if code < SLOTS else code - SLOTS
        if states[index] != EMPTY:
            return False
        self.taken += 1
        if len(column) != BEATS:
            self.framing = 1
            return True
        values = []
        valid = 0
        for r, beat in enumerate(column):
            for i in range(4):
                values.append((beat.data >> (64 * i)) & MASK64)
                valid |= ((beat.user >> i) & 1) << (4 * r + i)
        if code < SLOTS:
            self.bank[code] = values
            self.bitmap[code] = valid
        else:
            bits = 0
            for row, value in enumerate(values):
                bits |= (value & 1) << row
            self.bitmap[12 + 2 * index] = bits & valid
            self.bitmap[13 + 2 * index] = valid
        states[index] = FULL
        return True

    # Sequencer
    def word_state(self, word):
        if word < SLOTS:
            return self.slot_state[word]
        return self.pair_state[(word - 12) // 2]

    def pair(self, index):
        return self.bitmap[12 + 2 * index], self.bitmap[13 + 2 * index]

    def set_pair(self, index, value, valid):
        self.bitmap[12 + 2 * index] = value & valid & ALL_ROWS
        self.bitmap[13 + 2 * index] = valid & ALL_ROWS
        self.pair_state[index] = FULL

    def step(self):
        """Start the instruction at pc if it may; True when state changed."""
        if not self.run or self.stopped:
            return False
        word = self.program[self.pc]
        if word is None:
            raise ModelError("program word %d was never written" % self.pc)
        if not legal(word):
            self.illegal = 1
            self.stopped = True
            return True
        if self.halt_on_overflow and self.run_overflow:
            self.stopped = True
            return True
        f = fields(word)
        op = f["op"]
        dst, a, b = f["dst"], f["a"], f["b"]
        slots = self.slot_state
        pairs = self.pair_state
        if op == END:
            self.segments += 1
            self.pc = 0
            return True
        if op in LANE_OPS:
            sources = (a,) if op == SCALE else (a, b)
            if any(slots[s] != FULL for s in sources):
                return False
            values = []
            valid = self.bitmap[a] if op == SCALE else self.bitmap[a] & self.bitmap[b]
            for row in range(ROWS):
                operand_b = 0 if op == SCALE else self.bank[b][row]
                value, overflow = lane_result(op, self.bank[a][row], operand_b, f["k"])
                values.append(value)
                if overflow and (valid >> row) & 1:
                    self.overflow = 1
                    self.run_overflow = 1
            self.bank[dst] = values
            self.bitmap[dst] = valid
            slots[dst] = FULL
        elif op in COMPARES:
            if slots[a] != FULL or slots[b] != FULL:
                return False
            valid = self.bitmap[a] & self.bitmap[b]
            bits = 0
            for row in range(ROWS):
                if compare(op, self.bank[a][row], self.bank[b][row]):
                    bits |= 1 << row
            self.set_pair(dst, bits, valid)
        elif op in (AND, OR):
            if pairs[a] != FULL or pairs[b] != FULL:
                return False
            value_a, valid_a = self.pair(a)
            value_b, valid_b = self.pair(b)
            if op == AND:
                value = value_a & value_b
                valid = (valid_a & valid_b) | (valid_a & ~value_a) | (valid_b & ~value_b)
            else:
                value = value_a | value_b
                valid = (valid_a & valid_b) | value_a | value_b
            self.set_pair(dst, value, valid)
        elif op == NOT:
            if pairs[a] != FULL:
                return False
            value_a, valid_a = self.pair(a)
            self.set_pair(dst, valid_a & ~value_a, valid_a)
        elif op == ISNULL:
            if self.word_state(a) != FULL:
                return False
            self.set_pair(dst, ~self.bitmap[a], ALL_ROWS)
        elif op == SEND:
            if slots[a] != FULL:
                return False
            self.sent.append(column_beats(self.bank[a], self.bitmap[a], f["tdest"]))
            self.send_marks.append(self.taken)
            if f["release"]:
                slots[a] = EMPTY
        elif op == SENDB:
            if pairs[a] != FULL:
                return False
            value, valid = self.pair(a)
            bits = [(value >> row) & 1 for row in range(ROWS)]
            self.sent.append(column_beats(bits, valid, f["tdest"]))
            self.send_marks.append(self.taken)
            if f["release"]:
                pairs[a] = EMPTY
        elif op == FREE:
            slots[a] = EMPTY
        elif op == FREEB:
            pairs[a] = EMPTY
        self.pc = (self.pc + 1) % PROGRAM_WORDS
        return True

    def settle_once(self, sequencer_first, limit=200000):
        executed = 0
        while True:
            progress = False
            if sequencer_first:
                while self.step():
                    progress = True
                    executed += 1
                    if executed > limit:
                        raise ModelError("the program never waits for input")
                if self.pending and self.take_column(self.pending[0]):
                    self.pending.popleft()
                    executed = 0
                    progress = True
            else:
                while self.pending and self.take_column(self.pending[0]):
                    self.pending.popleft()
                    executed = 0
                    progress = True
                if self.step():
                    progress = True
                    executed += 1
                    if executed > limit:
                        raise ModelError("the program never waits for input")
            if not progress:
                return

    def snapshot(self):
        return (self.status(), self.segments, tuple(self.slot_state),
                tuple(self.pair_state), len(self.pending),
                [[b.word() for b in c] for c in self.passed],
                [[b.word() for b in c] for c in self.sent])

    def settle(self):
        """Run ingress and sequencer until both wait.

        Both orders of ingress against the sequencer are tried, and the
        results must agree, so a case never depends on timing inside the
        design."""
        other = copy.deepcopy(self)
        other.settle_once(sequencer_first=False)
        self.settle_once(sequencer_first=True)
        if self.snapshot() != other.snapshot():
            raise ModelError("the outcome depends on ingress and sequencer timing")

    def take_outputs(self):
        """Columns passed and sent since the last call, each with the number
        of input columns that ingress had taken when it was made."""
        outputs = (list(zip(self.pass_marks, self.passed)),
                   list(zip(self.send_marks, self.sent)))
        self.passed = []
        self.sent = []
        self.pass_marks = []
        self.send_marks = []
        return outputs

    def clone(self):
        return copy.deepcopy(self)


class Ring:
    """One ring stage, cycle by cycle, with the target's registers.

    Each call to cycle() is one ring edge. A mask bit of 0 marks a bit that
    timing inside the design decides."""

    FULL_MASK = 0xFFFF

    def __init__(self, core):
        self.core = core
        self.core_ready = 1
        self.settle_cycles = 20
        self.volatile = set()
        self.line = -1000
        self.reset()
        self.line = 0
        self.armed = True
        self.first_edge = False

    def reset(self):
        self.ring_framing = 0
        self.overrun = 0
        self.armed = False
        self.first_edge = True
        self.frame = None
        self.last_write = None
        self.last_other = None
        self.core_changed = self.line
        self.ring_reset_line = self.line

    def ring_register(self):
        return self.core_ready | self.ring_framing << 1 | self.overrun << 2

    def read_value(self, register):
        if register == REG_RING:
            # core_ready is left unchecked just after a ring reset
            if self.line - self.ring_reset_line < self.settle_cycles:
                return self.ring_register(), self.FULL_MASK & ~1
            return self.ring_register(), self.FULL_MASK
        if not self.core_ready:
            return 0, self.FULL_MASK
        if self.line - self.core_changed < self.settle_cycles:
            return 0, 0
        value = self.core.register(register)
        if value is None:
            return 0, 0
        mask = self.FULL_MASK
        if register == REG_STATUS and "pc" in self.volatile:
            mask = 0x00FF
        if register == REG_STATUS and "overflow" in self.volatile:
            mask &= ~2
        if register == REG_SEGMENTS and "segments" in self.volatile:
            mask = 0
        return value, mask

    def cycle(self, reset, valid, data):
        """Expected [valid, data, mask] of the word that leaves for this edge."""
        self.line += 1
        if reset:
            self.reset()
            return [0, 0, 0]
        if self.first_edge:
            self.first_edge = False
            return [0, 0, 0]
        if not self.armed:
            if not valid:
                self.armed = True
            return [0, 0, 0]
        if not valid:
            if self.frame is not None:
                self.end_frame(self.frame)
                self.frame = None
            return [0, 0, 0]
        if self.frame is None:
            return self.header(data)
        return self.payload(data)

    def busy(self):
        return self.last_write is not None and self.line - self.last_write < WRITE_HEADER_GAP

    def header(self, data):
        hop = data >> 11
        command = (data >> 8) & 7
        target = hop == 0
        self.frame = {"command": command, "target": target, "words": [data],
                      "start": self.line, "resp": None, "register": None}
        out = ((hop - 1) & 31) << 11 | (data & 0x7FF)
        if target:
            if command in (PROG, CONFIG):
                if self.last_other is not None and self.line - self.last_other < WRITE_HEADER_GAP:
                    raise ModelError("write too close to a write that was not executed")
                if not self.core_ready:
                    resp = 2
                elif self.busy():
                    resp = 3
                    self.overrun = 1
                else:
                    resp = 1
            elif command == READ:
                resp = 1 if self.core_ready else 2
            elif command == CLEAR:
                resp = 1
            else:
                resp = 0
            self.frame["resp"] = resp
            out = (out & ~3) | resp
        return [1, out, self.FULL_MASK]

    def payload(self, data):
        frame = self.frame
        frame["words"].append(data)
        index = len(frame["words"]) - 1
        if frame["target"] and frame["command"] == READ:
            if index == 1:
                frame["register"] = data & 7
            elif index == 2:
                value, mask = self.read_value(frame["register"])
                return [1, value, mask]
        return [1, data, self.FULL_MASK]

    def end_frame(self, frame):
        command = frame["command"]
        words = frame["words"]
        good = command in FRAME_WORDS and len(words) == FRAME_WORDS[command]
        if not frame["target"]:
            return
        if command in (PROG, CONFIG) and not (good and frame["resp"] == 1):
            self.last_other = frame["start"] + len(words) - 1
        if not good:
            self.ring_framing = 1
            return
        if command == CLEAR:
            self.ring_framing = 0
            self.overrun = 0
        elif command in (PROG, CONFIG) and frame["resp"] == 1:
            self.last_write = frame["start"] + len(words) - 1
            self.core_changed = self.line
            if command == PROG:
                word = words[2] | words[3] << 16 | words[4] << 32 | words[5] << 48
                self.core.write_program(words[1] & 0x7F, word)
            elif words[1] & 7 <= REG_READBACK:
                self.core.configure(words[1] & 7, words[2])


def header(hop, command):
    return (hop & 31) << 11 | (command & 7) << 8


def prog_frame(hop, address, word):
    return [header(hop, PROG), address & 0x7F] + [(word >> (16 * i)) & 0xFFFF for i in range(4)]


def config_frame(hop, register, data):
    return [header(hop, CONFIG), register & 7, data & 0xFFFF]


def read_frame(hop, register):
    return [header(hop, READ), register & 7, 0]


def clear_frame(hop):
    return [header(hop, CLEAR)]
