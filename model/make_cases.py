#!/usr/bin/env python3
# Writes the testbench cases into tests/cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vxu_model import (  # noqa: E402
    ADD, ALL_ROWS, AND, BEATS, COMPARES, CONFIG, CONTROL_CLEAR, CONTROL_HALT, CONTROL_RUN,
    Core, END, EQ, FREE, FREEB, GE, GT,
    ISNULL, LE, LT, MASK64, MAX, MIN, MUL, ModelError, NOT, OR, PROG, READ, REG_CONTROL,
    REG_PROGRAM0, REG_READBACK, REG_RING, REG_STAGE, REG_STATUS, ROWS, Ring, SCALE, SEND,
    SENDB, SUB, USED_FIELDS, WRITE_HEADER_GAP, boolean_beats, clear_frame, column_beats,
    config_frame, fields, header, instruction, legal, prog_frame, read_frame)

COMMAND = "python3 model/make_cases.py"

# Meta word positions, shared with tb/vxu_harness.sv
META_NAMES = [
    "program_words", "input_beats", "expect0_beats", "expect1_beats",
    "expect2_beats", "stage", "control", "status", "segments", "program1_words",
    "stage1", "control1", "status1", "segments1", "check", "later_beat",
    "earlier_beat", "min_distance", "reset_beat", "reset_delay", "readback", "restart",
    "during",
]
META = {name: index for index, name in enumerate(META_NAMES)}
META_WORDS = 32
NONE = (1 << 32) - 1

# The ops run of tb/vxu_harness.sv plays this many illegal words
ILLEGAL_WORDS = 57

CHECK_OUTPUTS = 1
CHECK_STATUS = 2

STAGE = 3
NEXT = 0x40
SAFE_HEADER_GAP = 9
PASS_STAGE = 7

INT64_MAX = (1 << 63) - 1
INT64_MIN = -(1 << 63)
SPECIAL = [0, 1, -1, 2, -2, INT64_MAX, INT64_MIN, INT64_MAX - 1, INT64_MIN + 1,
           (1 << 31) - 1, -(1 << 31), 1 << 31, (1 << 32) - 1, 1 << 32, -(1 << 32),
           10 ** 9, -(10 ** 9), 0x7FFFFFFF80000000, 0x00000000FFFFFFFF,
           0xFFFFFFFF00000000, 0x8000000000000000]


def slot_dest(slot, stage=STAGE):
    return stage << 4 | slot


# Column data
def random_values(rng, like=None):
    values = []
    for row in range(ROWS):
        pick = rng.random()
        if like is not None and pick < 0.15:
            value = like[row]
        elif pick < 0.35:
            value = rng.getrandbits(64)
        elif pick < 0.55:
            value = rng.randint(-1000, 1000)
        elif pick < 0.75:
            value = rng.randint(-(1 << 31), (1 << 31) - 1)
        elif pick < 0.88:
            value = rng.choice(SPECIAL)
        else:
            value = rng.randint(-(1 << 40), 1 << 40)
        values.append(value & MASK64)
    return values


def random_valid(rng, null_rate=0.15):
    valid = 0
    for beat in range(BEATS):
        pick = rng.random()
        if pick < 0.03:
            continue
        for i in range(4):
            if pick < 0.06 or rng.random() >= null_rate:
                valid |= 1 << (4 * beat + i)
    return valid


class Source:
    """Random columns for one case, from its own seed."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.last = None

    def column(self, dest, like_last=False, null_rate=0.15, length=BEATS, last_at=None):
        values = random_values(self.rng, self.last if like_last else None)
        self.last = values
        return column_beats(values, random_valid(self.rng, null_rate), dest, length, last_at)

    def boolean(self, dest):
        bits = self.rng.getrandbits(ROWS)
        noise = [self.rng.getrandbits(64) if self.rng.random() < 0.3 else 0
                 for _ in range(ROWS)]
        return boolean_beats(bits, random_valid(self.rng, 0.2), dest, noise)

    def passing(self, stage=PASS_STAGE):
        if self.rng.random() < 0.3:
            return self.boolean(stage << 4 | 12 + self.rng.randrange(4))
        return self.column(stage << 4 | self.rng.randrange(12))


def segments(source, count, slots, booleans=(), passing_every=0, like=True):
    beats = []
    for index in range(count):
        for position, slot in enumerate(slots):
            beats += source.column(slot_dest(slot), like_last=like and position % 2 == 1)
        for code in booleans:
            beats += source.boolean(slot_dest(code))
        if passing_every and index % passing_every == passing_every - 1:
            beats += source.passing()
    return beats


# Programs
def step(op, dst, a, b=0, k=0):
    return instruction(op, dst=dst, a=a, b=b, k=k)


def send(slot, tdest, release=1):
    return instruction(SEND, a=slot, tdest=tdest, release=release)


def sendb(pair, tdest, release=1):
    return instruction(SENDB, a=pair, tdest=tdest, release=release)


def free(slot):
    return instruction(FREE, a=slot)


def freeb(pair):
    return instruction(FREEB, a=pair)


ENDWORD = instruction(END)
NINE_OPS = [ADD, SUB, MIN, MAX, MUL, ADD, SUB, MAX, MUL]


def one_step(dst, a, b, tdest=NEXT):
    return [step(ADD, dst, a, b), send(dst, tdest | dst), free(a), free(b), ENDWORD]


def nine_steps(dsts, a, b, tdest=NEXT):
    program = []
    for index, op in enumerate(NINE_OPS):
        program.append(step(op, dsts[index % len(dsts)], a, b))
    last = dsts[(len(NINE_OPS) - 1) % len(dsts)]
    program.append(send(last, tdest | last))
    for dst in dsts:
        if dst != last:
            program.append(free(dst))
    return program + [free(a), free(b), ENDWORD]


MAIN = [
    step(ADD, 8, 0, 4),
    step(MUL, 9, 0, 4),
    step(GT, 4, 0, 4),
    send(8, NEXT | 8),
    send(9, NEXT | 9),
    sendb(4, NEXT | 12),
    free(0),
    free(4),
    step(SUB, 10, 1, 5),
    step(MAX, 11, 1, 5),
    step(LE, 5, 1, 5),
    step(AND, 6, 5, 0),
    send(10, NEXT | 10),
    send(11, NEXT | 11),
    sendb(6, NEXT | 13),
    free(1),
    free(5),
    freeb(0),
    ENDWORD,
]


def main_segments(source, count, passing_every=3):
    beats = []
    for index in range(count):
        beats += source.column(slot_dest(0))
        beats += source.column(slot_dest(4), like_last=True)
        beats += source.column(slot_dest(1))
        beats += source.column(slot_dest(5), like_last=True)
        beats += source.boolean(slot_dest(12))
        if passing_every and index % passing_every == 1:
            beats += source.passing()
    return beats


def long_program(rng, length=128):
    """A legal program of exactly length words over inputs 0, 1, 4, 5 and pair 0."""
    inputs = [0, 1, 4, 5]
    full_slots = set(inputs)
    full_pairs = {0}
    result_slots = [2, 3, 6, 7, 8, 9, 10, 11]
    result_pairs = list(range(2, 26))
    tail = [free(slot) for slot in inputs] + [freeb(0), ENDWORD]
    body = []
    while len(body) < length - len(tail):
        pick = rng.random()
        slots = sorted(full_slots)
        pairs = sorted(full_pairs)
        if pick < 0.42:
            op = rng.choice([ADD, SUB, MIN, MAX, MUL, SCALE])
            dst = rng.choice(result_slots)
            if op == SCALE:
                body.append(step(SCALE, dst, rng.choice(slots), k=rng.randrange(10)))
            else:
                body.append(step(op, dst, rng.choice(slots), rng.choice(slots)))
            full_slots.add(dst)
        elif pick < 0.56:
            dst = rng.choice(result_pairs)
            body.append(step(rng.choice(COMPARES), dst, rng.choice(slots), rng.choice(slots)))
            full_pairs.add(dst)
        elif pick < 0.72:
            dst = rng.choice(result_pairs)
            kind = rng.choice([AND, OR, NOT, ISNULL])
            if kind == ISNULL:
                words = slots + [12 + 2 * p + rng.randrange(2) for p in pairs]
                body.append(step(ISNULL, dst, rng.choice(words)))
            elif kind == NOT:
                body.append(step(NOT, dst, rng.choice(pairs)))
            else:
                body.append(step(kind, dst, rng.choice(pairs), rng.choice(pairs)))
            full_pairs.add(dst)
        elif pick < 0.88:
            slot = rng.choice(slots)
            release = int(rng.random() < 0.4 and slot not in inputs)
            body.append(send(slot, NEXT | slot, release))
            if release:
                full_slots.discard(slot)
        else:
            pair = rng.choice(pairs)
            release = int(rng.random() < 0.4 and pair != 0)
            body.append(sendb(pair, NEXT | 12 + pair % 4, release))
            if release:
                full_pairs.discard(pair)
    return body + tail


# Files
class Cases:
    def __init__(self, folder):
        self.folder = folder
        self.names = []

    def write(self, name, words, digits):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write("// generated by %s\n" % COMMAND)
            for word in words:
                handle.write("%0*x\n" % (digits, word))
        self.names.append(name)


class Phase:
    """One phase of a bench run: program, configuration, input and results."""

    def __init__(self, cases, core, core1=None):
        self.cases = cases
        self.core = core
        self.core1 = core1

    def load(self, core, program, stage, control, meta, suffix, readback=None):
        if program is not None:
            core.configure(REG_CONTROL, 0)
            for address, word in enumerate(program):
                core.write_program(address, word)
            meta["program%s_words" % suffix] = len(program)
        if stage is not None:
            core.configure(REG_STAGE, stage)
            meta["stage" + suffix] = 0x100 | stage
        if readback is not None:
            core.configure(REG_READBACK, readback)
            meta["readback"] = 0x100 | readback
        if control is not None:
            core.configure(REG_CONTROL, control)
            meta["control" + suffix] = 0x100 | control

    def __call__(self, name, program=None, stage=None, control=None, inputs=(),
                 program1=None, stage1=None, control1=None, check=CHECK_OUTPUTS | CHECK_STATUS,
                 order=None, reset=None, readback=None, restart=None, during=None):
        """With reset set, the bench resets the core inside the phase, so the
        model takes none of its input and nothing is checked. With restart
        set, the bench writes CONTROL 0 and then that value after the last
        input beat, while the last step that this input starts still runs.
        With during set, the bench reads STATUS while that step runs and
        expects that value."""
        meta = {key: 0 for key in META}
        meta["later_beat"] = meta["earlier_beat"] = meta["reset_beat"] = NONE
        self.load(self.core, program, stage, control, meta, "", readback)
        if self.core1 is not None:
            self.load(self.core1, program1, stage1, control1, meta, "1")
        inputs = list(inputs)
        expect = [[], [], []]
        if reset is None:
            self.core.offer(inputs)
            self.core.settle()
            if self.core.pending:
                raise ModelError("%s: input left waiting" % name)
            if restart is not None:
                self.core.configure(REG_CONTROL, 0)
                self.core.configure(REG_CONTROL, restart)
                self.core.settle()
                meta["restart"] = 0x100 | restart
            passed, sent = self.core.take_outputs()
            if self.core1 is None:
                expect = [[c for _, c in passed], [c for _, c in sent], []]
            else:
                expect = self.chain(name, passed, sent)
        else:
            check = 0
            meta["reset_beat"], meta["reset_delay"] = reset
        meta["check"] = check
        if check & CHECK_STATUS:
            meta["status"] = 0xFFFF << 16 | self.core.status()
            meta["segments"] = 0xFFFF << 16 | (self.core.segments & 0xFFFF)
            if self.core1 is not None:
                meta["status1"] = 0xFFFF << 16 | self.core1.status()
                meta["segments1"] = 0xFFFF << 16 | (self.core1.segments & 0xFFFF)
        if order is not None:
            meta["later_beat"], meta["earlier_beat"], meta["min_distance"] = order
        if during is not None:
            meta["during"] = 0xFFFF << 16 | during
        if program is not None:
            self.cases.write(name + ".prog.hex", program, 16)
        if program1 is not None:
            self.cases.write(name + ".prog1.hex", program1, 16)
        if inputs:
            self.cases.write(name + ".in.hex", [b.word() for b in inputs], 68)
        meta["input_beats"] = len(inputs)
        for index, columns in enumerate(expect):
            beats = [b.word() for column in columns for b in column]
            meta["expect%d_beats" % index] = len(beats)
            if beats:
                self.cases.write("%s.expect%d.hex" % (name, index), beats, 68)
        words = [0] * META_WORDS
        for key, value in meta.items():
            words[META[key]] = value
        self.cases.write(name + ".meta.hex", words, 16)
        return expect

    def chain(self, name, passed, sent):
        """Stage 1 takes stage 0's output in either order that timing allows.

        A SEND can leave ahead of the pass-through column that ingress took
        next, or behind it, and the results of stage 1 must not differ."""
        results = []
        for late in (0, 1):
            entries = [(mark, 0, column) for mark, column in passed]
            entries += [(mark + late, 1, column) for mark, column in sent]
            entries.sort(key=lambda entry: (entry[0], entry[1]))
            stage1 = self.core1.clone()
            stage1.offer([b for entry in entries for b in entry[2]])
            stage1.settle()
            if stage1.pending:
                raise ModelError("%s: stage 1 input left waiting" % name)
            through, sent1 = stage1.take_outputs()
            through = [column for _, column in through]
            west = [c for c in through if any(c == p for _, p in passed)]
            east0 = [c for c in through if any(c == s for _, s in sent)]
            results.append((stage1, [west, [c for _, c in sent1], east0]))
        words = [[[b.word() for b in c] for c in q] for q in
                 (results[0][1][0] + results[0][1][1] + results[0][1][2],
                  results[1][1][0] + results[1][1][1] + results[1][1][2])]
        if words[0] != words[1] or results[0][0].snapshot() != results[1][0].snapshot():
            raise ModelError("%s: stage 1 depends on the order of stage 0 output" % name)
        self.core1.__dict__.update(results[0][0].__dict__)
        return results[0][1]


class RingScript:
    """Ring words for every ring edge, with the expected ring_out.

    With tight spacing, the header of each write to the target comes exactly
    the minimum of 5 ring cycles after the last word of the previous write.
    Otherwise it comes 9 ring cycles after, so that only the load scripts
    depend on the exact minimum."""

    def __init__(self, core, volatile=(), tight=False):
        self.ring = Ring(core)
        self.ring.volatile = set(volatile)
        self.lines = []
        self.last_write = None
        self.tight = tight

    def emit(self, valid, data, reset=0):
        expected = self.ring.cycle(reset, valid, data)
        self.lines.append((reset, valid, data, expected))

    def idle(self, count=1):
        for _ in range(count):
            self.emit(0, 0)

    def reset(self, count=2):
        for _ in range(count):
            self.emit(0, 0, reset=1)

    def words(self, words):
        for word in words:
            self.emit(1, word)

    def frame(self, words, gap=1):
        self.words(words)
        self.idle(gap)

    def space_write(self, length):
        if self.last_write is None:
            return
        gap = WRITE_HEADER_GAP if self.tight else SAFE_HEADER_GAP
        if self.ring.line + 1 - self.last_write < gap:
            self.idle(self.last_write + gap - self.ring.line - 1)

    def write(self, words, early=False):
        if not early and words[0] >> 11 == 0:
            self.space_write(len(words))
        self.words(words)
        if words[0] >> 11 == 0:
            self.last_write = self.ring.line
        self.idle()

    def prog(self, address, word, hop=0, early=False):
        self.write(prog_frame(hop, address, word), early)

    def config(self, register, data, hop=0):
        self.write(config_frame(hop, register, data))

    def settle(self):
        ring = self.ring
        wait = ring.core_changed + ring.settle_cycles - (ring.line + 3)
        if wait > 0:
            self.idle(wait)

    def read(self, register, hop=0):
        if register != REG_RING and hop == 0:
            self.settle()
        self.frame(read_frame(hop, register))

    def clear(self, hop=0):
        self.frame(clear_frame(hop))

    def readback(self, address):
        self.config(REG_READBACK, address)
        for register in range(REG_PROGRAM0, REG_PROGRAM0 + 4):
            self.read(register)

    def encode(self):
        words = []
        for reset, valid, data, (out_valid, out_data, mask) in self.lines:
            words.append(data | valid << 16 | reset << 17 | 1 << 18
                         | (out_data & mask) << 20 | out_valid << 36 | mask << 40)
        return words


# Cases of each bench run
def workload(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(1)
    phase("wl_pass", inputs=source.passing() + source.column(0x05) + source.column(0x7B),
          check=CHECK_OUTPUTS)
    for name, program, slots in [
            ("wl_step1", one_step(8, 0, 4), (0, 4)),
            ("wl_step9", nine_steps([8, 9, 10, 11], 0, 4), (0, 4)),
            ("wl_pair1", one_step(1, 0, 4), (0, 4)),
            ("wl_pair9", nine_steps([1, 2, 3], 0, 4), (0, 4)),
            ("wl_ab1", one_step(8, 0, 1), (0, 1)),
            ("wl_ab9", nine_steps([8, 9, 10, 11], 0, 1), (0, 1))]:
        phase(name, program=program, stage=STAGE, control=1,
              inputs=segments(source, 1, slots))
    phase("wl_main", program=MAIN, control=1, inputs=main_segments(source, 32))

    # The same step time with CONTROL bit 2 at 1, on values that never overflow
    source = Source(14)
    for name, program in [("wl_halt1", one_step(8, 0, 4)),
                          ("wl_halt9", nine_steps([8, 9, 10, 11], 0, 4))]:
        phase(name, program=program, control=RUN_HALT,
              inputs=quiet_column(source, 0) + quiet_column(source, 4))
        expect_status(core, name, running=1, pc=0)


def conflicts(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(2)
    for name, program, slots in [
            ("cf_pair1", one_step(1, 0, 4), (0, 4)),
            ("cf_pair9", nine_steps([1, 2, 3], 0, 4), (0, 4)),
            ("cf_ab1", one_step(8, 0, 1), (0, 1)),
            ("cf_ab9", nine_steps([8, 9, 10, 11], 0, 1), (0, 1))]:
        phase(name, program=program, stage=STAGE, control=1,
              inputs=segments(source, 1, slots))
    phase("cf_resb", program=one_step(5, 0, 4), control=1,
          inputs=segments(source, 2, (0, 4)))
    phase("cf_all", program=one_step(2, 0, 1), control=1,
          inputs=segments(source, 2, (0, 1)))
    self_step = [step(ADD, 0, 0, 4), send(0, NEXT), free(4), ENDWORD]
    phase("cf_self", program=self_step, control=1, inputs=segments(source, 2, (0, 4)))
    mixed = [
        step(MUL, 2, 0, 1),
        step(SCALE, 3, 1, k=9),
        step(SUB, 5, 4, 0),
        step(MIN, 8, 0, 1),
        step(GE, 3, 0, 1),
        step(LT, 4, 4, 5),
        step(ADD, 0, 0, 4),
        send(2, NEXT | 2),
        send(3, NEXT | 3),
        send(5, NEXT | 5),
        send(8, NEXT | 8),
        send(0, NEXT | 0),
        sendb(3, NEXT | 12),
        sendb(4, NEXT | 13),
        free(1),
        free(4),
        ENDWORD,
    ]
    phase("cf_mixed", program=mixed, control=1, inputs=segments(source, 2, (0, 1, 4)))

    # Sources freed or sent right behind the step that reads them, with the
    # next columns for those slots already waiting
    early_free = [step(ADD, 8, 0, 4), free(0), free(4), send(8, NEXT | 8), ENDWORD]
    phase("cf_early_free", program=early_free, control=1, inputs=segments(source, 3, (0, 4)))
    # A step at half rate, so that a column written too early would overtake it
    early_free = [step(ADD, 1, 0, 4), free(4), free(0), send(1, NEXT | 1), ENDWORD]
    phase("cf_early_free_b", program=early_free, control=1,
          inputs=segments(source, 3, (4, 0)))
    send_source = [step(SUB, 8, 0, 4), send(0, NEXT), send(4, NEXT | 4), send(8, NEXT | 8),
                   ENDWORD]
    phase("cf_send_source", program=send_source, control=1,
          inputs=segments(source, 3, (0, 4)))

    # A compare with A and B in one pair shares that pair with ingress, which
    # then writes two beats for each beat that the compare reads, so a column
    # let into the A slot too early overtakes it. The ISNULL ahead reads slot 0,
    # so that only the compare itself can hold back the FREE of slot 1.
    compare_free = [step(ISNULL, 6, 0), step(GT, 4, 1, 0), free(1), free(0),
                    sendb(4, NEXT | 12), sendb(6, NEXT | 13), ENDWORD]
    phase("cf_compare_free", program=compare_free, control=1,
          inputs=segments(source, 3, (1, 0)))

    # Sources in pair 2, as A, as B and as both, while ingress fills slot 9
    # and egress reads slot 10, so that the step, ingress and egress all want
    # pair 2 in the same cycles
    third_pair = [
        step(MUL, 4, 8, 0),
        send(10, NEXT | 10),
        step(SUB, 5, 0, 9),
        step(MIN, 6, 9, 8),
        send(4, NEXT | 4),
        send(5, NEXT | 5),
        send(6, NEXT | 6),
        free(8),
        free(9),
        free(0),
        ENDWORD,
    ]
    phase("cf_third_pair", program=third_pair, control=1,
          inputs=segments(source, 3, (10, 8, 0, 9), like=False))


def overflow_columns(source, valid_rows, op):
    """Columns for slots 0 and 4 that overflow in every ninth row, NULL in all
    but valid_rows."""
    values_a = [source.rng.randint(-1000, 1000) & MASK64 for _ in range(ROWS)]
    values_b = [source.rng.randint(-1000, 1000) & MASK64 for _ in range(ROWS)]
    valid_a = ALL_ROWS
    valid_b = ALL_ROWS
    for row in range(0, ROWS, 9):
        if op == ADD:
            values_a[row], values_b[row] = INT64_MAX, 1
        else:
            values_a[row], values_b[row] = INT64_MIN & MASK64, 1
        if row not in valid_rows:
            if row % 2:
                valid_a &= ~(1 << row)
            else:
                valid_b &= ~(1 << row)
    return (column_beats(values_a, valid_a, slot_dest(0))
            + column_beats(values_b, valid_b, slot_dest(4)))


def out_of_range(word):
    """The opcode and the one slot or pair field that makes a word illegal."""
    f = fields(word)
    for name in ("dst", "a", "b"):
        if not legal(instruction(f["op"], **{name: f[name]})):
            return f["op"], name
    return None


def field_sweep(tested):
    """One illegal word for every slot or pair field of every opcode that the
    list tested leaves out, at the first value past the limit or at 63."""
    done = {out_of_range(word) for word in tested}
    words = []
    for op in sorted(USED_FIELDS):
        for name in ("dst", "a", "b"):
            if name not in USED_FIELDS[op] or (op, name) in done:
                continue
            limits = [value for value in range(64) if not legal(instruction(op, **{name: value}))]
            if not limits:
                continue
            value = limits[0] if len(words) % 2 == 0 else 63
            words.append(instruction(op, **{name: value}))
    return words


def fill_unused(word, rng):
    """The word with every field that its opcode leaves unused set at random,
    slots and pairs past their limits, and k no higher than 9."""
    f = fields(word)
    used = USED_FIELDS[f["op"]]
    fill = {"dst": rng.randrange(26, 64), "a": rng.randrange(26, 64),
            "b": rng.randrange(26, 64), "k": rng.randrange(10),
            "tdest": rng.randrange(256), "release": 1}
    for name, value in fill.items():
        if name not in used:
            f[name] = value
    del f["reserved"]
    return instruction(**f)


OVERFLOW_PROGRAM = [step(ADD, 8, 0, 4), step(SUB, 9, 0, 4), send(8, NEXT | 8),
                    send(9, NEXT | 9), free(0), free(4), ENDWORD]


def ops(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(3)
    program = []
    lane = [(ADD, 8), (SUB, 9), (MIN, 10), (MAX, 11), (MUL, 8)]
    for op, dst in lane:
        program += [step(op, dst, 0, 4), send(dst, NEXT | dst)]
    for k in range(10):
        dst = 8 + k % 4
        program += [step(SCALE, dst, 4 if k % 2 else 0, k=k), send(dst, NEXT | dst)]
    for index, op in enumerate(COMPARES):
        pair = 4 + index
        program += [step(op, pair, 0, 4), sendb(pair, NEXT | 12 + index % 4, release=0)]
    program += [
        step(AND, 10, 0, 1),
        step(OR, 11, 0, 1),
        step(NOT, 12, 0),
        step(ISNULL, 13, 0),
        step(ISNULL, 14, 13),
        step(AND, 15, 8, 10),
        step(OR, 16, 6, 12),
        step(NOT, 17, 15),
        sendb(10, NEXT | 12),
        sendb(11, NEXT | 13),
        sendb(12, NEXT | 14),
        sendb(13, NEXT | 15),
        sendb(14, NEXT | 12),
        sendb(15, NEXT | 13),
        sendb(16, NEXT | 14),
        sendb(17, NEXT | 15),
        step(NOT, 25, 0),
        step(ISNULL, 18, 12),
        step(ISNULL, 19, 63),
        sendb(18, NEXT | 12),
        sendb(19, NEXT | 13),
        freeb(25),
        send(0, NEXT | 0, release=0),
        send(4, NEXT | 4),
        freeb(0),
        freeb(1),
        free(0),
    ] + [freeb(pair) for pair in range(4, 10)] + [ENDWORD]
    inputs = []
    for _ in range(3):
        inputs += source.column(slot_dest(0))
        inputs += source.column(slot_dest(4), like_last=True)
        inputs += source.boolean(slot_dest(12))
        inputs += source.boolean(slot_dest(13))
    phase("ops_all", program=program, stage=STAGE, control=1, inputs=inputs)
    phase("ops_clear", control=3)

    # Each kind of operation reached before the column that it reads
    waits = [
        step(NOT, 4, 0),
        sendb(4, NEXT | 12),
        step(ISNULL, 5, 1),
        sendb(5, NEXT | 13),
        step(SCALE, 8, 2, k=4),
        send(8, NEXT | 8),
        step(GT, 6, 3, 5),
        sendb(6, NEXT | 14),
        step(AND, 7, 1, 2),
        sendb(7, NEXT | 15),
        step(MUL, 9, 3, 5),
        send(9, NEXT | 9),
        send(1, NEXT | 1),
        sendb(0, NEXT | 12, release=0),
        free(2),
        free(3),
        free(5),
        freeb(0),
        freeb(1),
        freeb(2),
        ENDWORD,
    ]
    inputs = []
    for _ in range(2):
        inputs += source.boolean(slot_dest(12))
        inputs += source.column(slot_dest(1))
        inputs += source.column(slot_dest(2))
        inputs += source.column(slot_dest(3))
        inputs += source.column(slot_dest(5), like_last=True)
        inputs += source.boolean(slot_dest(13))
        inputs += source.boolean(slot_dest(14))
    phase("ops_wait", program=waits, control=1, inputs=inputs)

    # Overflow only in rows that are NULL, then in a valid row
    phase("ops_null_add", program=OVERFLOW_PROGRAM, control=1,
          inputs=overflow_columns(source, (), ADD))
    phase("ops_null_sub", inputs=overflow_columns(source, (), SUB))
    phase("ops_valid_add", inputs=overflow_columns(source, (99,), ADD))

    # Only bit 1 of CONTROL clears the sticky bits. STAGE 3 and these READBACK
    # addresses have bit 1 set.
    phase("ops_keep", stage=STAGE, readback=0x2B, control=1)
    phase("ops_clear_add", control=3)
    phase("ops_valid_sub", inputs=overflow_columns(source, (171,), SUB))

    prefix = [free(0), freeb(3), free(11)]
    illegal = [
        instruction(0x07),
        instruction(0x3F, dst=1),
        instruction(0x14, dst=4, a=5),
        step(ADD, 12, 0, 4),
        step(SUB, 8, 13, 4),
        step(MUL, 8, 0, 15),
        step(AND, 26, 1, 2),
        step(OR, 4, 1, 30),
        step(NOT, 4, 26),
        step(GT, 26, 0, 4),
        step(EQ, 4, 12, 4),
        step(ISNULL, 26, 3),
        step(SCALE, 8, 0, k=10),
        step(SCALE, 8, 0, k=15),
        step(SCALE, 12, 0, k=1),
        step(SCALE, 8, 13, k=1),
        step(ADD, 8, 0, 4) | 1 << 37,
        step(ADD, 8, 0, 4) | 1 << 63,
        instruction(SEND, a=12, tdest=NEXT),
        instruction(SENDB, a=26, tdest=NEXT | 12),
        instruction(FREE, a=12),
        instruction(FREEB, a=26),
    ]
    illegal += field_sweep(illegal)
    illegal += [instruction(END, k=10), instruction(FREEB, a=2, k=15)]
    if len(illegal) != ILLEGAL_WORDS:
        raise ModelError("%d illegal words, the bench plays %d" % (len(illegal), ILLEGAL_WORDS))
    for index, word in enumerate(illegal):
        phase("ops_illegal%02d" % index, program=prefix + [word, ENDWORD], control=3)
    phase("ops_keep_illegal", stage=STAGE, readback=0x7F, control=1)
    phase("ops_after", program=OVERFLOW_PROGRAM, control=3,
          inputs=segments(source, 2, (0, 4)))

    # Unused fields are ignored, even where they name no slot or pair
    unused = [
        step(ADD, 8, 0, 4),
        step(SCALE, 9, 4, k=3),
        step(LT, 4, 0, 4),
        step(NOT, 5, 4),
        step(ISNULL, 6, 4),
        step(OR, 7, 5, 6),
        send(8, NEXT | 8),
        send(9, NEXT | 9),
        sendb(5, NEXT | 12),
        sendb(7, NEXT | 13),
        free(0),
        free(4),
        freeb(4),
        freeb(6),
        ENDWORD,
    ]
    phase("ops_unused", program=[fill_unused(word, source.rng) for word in unused], control=1,
          inputs=segments(source, 2, (0, 4)))


def backpressure(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(4)
    phase("bp_random", program=MAIN, stage=STAGE, control=1,
          inputs=main_segments(source, 6, passing_every=1))
    hold = [step(ADD, 8, 0, 4), send(8, NEXT | 8, release=0), free(0), free(4), ENDWORD]
    inputs = []
    for index in range(4):
        inputs += segments(source, 1, (0, 4))
        inputs += source.passing()
    phase("bp_hold", program=hold, control=1, inputs=inputs)
    inputs = []
    for index in range(3):
        inputs += segments(source, 1, (0, 4))
        if index == 1:
            inputs += source.passing()
    phase("bp_slow", inputs=inputs)
    # Pass-through columns and SEND results both waiting behind a low TREADY
    program = []
    for op, dst in [(ADD, 8), (SUB, 9), (MUL, 10), (MAX, 11)]:
        program += [step(op, dst, 0, 4), send(dst, NEXT | dst)]
    program += [free(0), free(4), ENDWORD]
    inputs = segments(source, 1, (0, 4))
    for _ in range(4):
        inputs += source.column(PASS_STAGE << 4 | source.rng.randrange(12))
    phase("bp_alternate", program=program, control=1, inputs=inputs)
    phase("bp_free", program=one_step(8, 0, 4), control=1,
          inputs=segments(source, 1, (0, 4)))


def bitmap(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(5)
    program = [
        step(GT, 4, 0, 4),
        step(AND, 5, 4, 0),
        sendb(4, NEXT | 12, release=0),
        sendb(5, NEXT | 13),
        step(NOT, 6, 4),
        step(OR, 7, 6, 1),
        step(ISNULL, 8, 4),
        step(AND, 9, 7, 8),
        step(OR, 10, 4, 9),
        sendb(9, NEXT | 14),
        sendb(10, NEXT | 15),
        free(0),
        free(4),
        freeb(0),
        freeb(1),
        ENDWORD,
    ]
    inputs = []
    for index in range(4):
        inputs += source.column(slot_dest(0))
        inputs += source.column(slot_dest(4), like_last=True)
        inputs += source.boolean(slot_dest(12))
        inputs += source.boolean(slot_dest(13))
        if index == 2:
            inputs += source.passing()
    phase("bm_hold", program=program, stage=STAGE, control=1, inputs=inputs)
    inputs = []
    for index in range(3):
        inputs += source.column(slot_dest(0))
        inputs += source.column(slot_dest(4), like_last=True)
        inputs += source.boolean(slot_dest(12))
        inputs += source.boolean(slot_dest(13))
    phase("bm_random", inputs=inputs)

    # A pair and a slot written again right after a SEND of them starts
    reuse = [step(AND, 4, 0, 1), sendb(4, NEXT | 12, release=0), step(OR, 4, 0, 1),
             sendb(4, NEXT | 13), freeb(0), freeb(1), ENDWORD]
    inputs = []
    for index in range(3):
        inputs += source.boolean(slot_dest(12))
        inputs += source.boolean(slot_dest(13))
    phase("bm_reuse", program=reuse, control=1, inputs=inputs)
    reuse = [step(ADD, 8, 0, 4), send(8, NEXT | 8, release=0), step(SUB, 8, 0, 4),
             send(8, NEXT | 9), free(0), free(4), ENDWORD]
    phase("bm_slot_reuse", program=reuse, control=1, inputs=segments(source, 3, (0, 4)))

    # A compare's pair written again right after its SENDB starts
    reuse = [step(GT, 4, 0, 4), sendb(4, NEXT | 12, release=0), step(LT, 4, 0, 4),
             sendb(4, NEXT | 13), free(0), free(4), ENDWORD]
    phase("bm_compare_reuse", program=reuse, control=1, inputs=segments(source, 3, (0, 4)))

    # A Kleene step whose reads meet the result write of the compare ahead of
    # it. Its last source arrives while the compare issues, and the random
    # gaps of the run move its start across that write.
    meet = [step(GT, 4, 0, 4), step(AND, 6, 0, 1), sendb(4, NEXT | 12), sendb(6, NEXT | 13),
            free(0), free(4), freeb(0), freeb(1), ENDWORD]
    inputs = []
    for index in range(12):
        inputs += source.boolean(slot_dest(12))
        inputs += source.column(slot_dest(0))
        inputs += source.column(slot_dest(4), like_last=True)
        inputs += source.boolean(slot_dest(13))
    phase("bm_meet", program=meet, control=1, inputs=inputs)


def framing(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(6)
    program = one_step(8, 0, 4)
    phase("fr_clean", program=program, stage=STAGE, control=1,
          inputs=segments(source, 1, (0, 4)))
    inputs = []
    inputs += source.column(slot_dest(0), length=31)
    inputs += segments(source, 1, (0, 4))
    inputs += source.passing()
    inputs += source.column(slot_dest(0))
    inputs += source.column(slot_dest(4), length=63)
    inputs += source.column(slot_dest(4))
    inputs += source.column(slot_dest(0), length=80)
    inputs += source.column(slot_dest(0), length=128)
    inputs += segments(source, 1, (0, 4))
    phase("fr_cut", inputs=inputs)
    inputs = source.column(slot_dest(0)) + source.column(slot_dest(4), length=31)
    phase("fr_tail", inputs=inputs)
    phase("fr_tail2", inputs=source.column(slot_dest(4)))
    phase("fr_keep", stage=STAGE, readback=0x6A)
    phase("fr_clear", control=3)
    program = one_step(8, 3, 4)
    inputs = source.column(slot_dest(3)) + source.column(slot_dest(4))
    later = len(inputs)
    inputs += source.column(slot_dest(3), length=31)
    inputs += source.column(slot_dest(3)) + source.column(slot_dest(4))
    # the column's first beat and the one in flight behind it enter the
    # ingress buffer, and the third waits until the slot is free
    phase("fr_full", program=program, control=1, inputs=inputs,
          order=(later + 2, later + 1, 64))


def ring(cases):
    core = Core()
    rng = random.Random(7)
    long = long_program(rng)
    assert len(long) == 128
    frames = RingScript(core)
    ring_frames(frames, rng, long)
    cases.write("ring_frames.ring.hex", frames.encode(), 16)
    for name, words in [("ring_load_a", [rng.getrandbits(64) for _ in range(128)]),
                        ("ring_load_b", [rng.getrandbits(64) for _ in range(128)]),
                        ("ring_load_c", long)]:
        script = RingScript(core, tight=True)
        script.idle(4)
        for address, word in enumerate(words):
            script.prog(address, word)
        script.read(REG_RING)
        for address in range(128):
            script.readback(address)
        script.read(REG_STATUS)
        script.read(REG_RING)
        script.idle(8)
        cases.write(name + ".ring.hex", script.encode(), 16)
    phase = Phase(cases, core)
    source = Source(8)
    inputs = []
    for _ in range(2):
        inputs += source.column(slot_dest(0))
        inputs += source.column(slot_dest(4), like_last=True)
        inputs += source.column(slot_dest(1))
        inputs += source.column(slot_dest(5), like_last=True)
        inputs += source.boolean(slot_dest(12))
    phase("ring_run", program=long, stage=STAGE, control=1, inputs=inputs)


def garbage(rng):
    return rng.getrandbits(64) | 1 << 63


def ring_frames(script, rng, program):
    script.idle(4)
    script.config(REG_STAGE, STAGE)
    for address in (10, 11, 20, 30, 31):
        script.prog(address, program[address])
    script.read(REG_STATUS)

    # Frames for other stages pass with hop one lower
    for hop in (1, 5, 31):
        script.frame(prog_frame(hop, 40, garbage(rng)))
        script.frame(config_frame(hop, REG_STAGE, 9))
        script.frame(read_frame(hop, REG_STATUS))
        script.frame(clear_frame(hop))
        script.frame(prog_frame(hop, 41, garbage(rng))[:3])
    script.read(REG_RING)

    # Unused register and address bits
    script.config(5, 0xFFFF)
    script.read(REG_STATUS)
    script.write([header(0, PROG), 0xFF80 | 30, 1, 2, 3, 4])
    script.readback(30)
    script.config(REG_READBACK, 0xFF80 | 31)
    script.frame([header(0, READ), 0xFFF8 | REG_PROGRAM0, 0])
    script.frame([header(0, READ), 0xFFF8 | REG_STATUS, 0])

    # A program write leaves the word that READBACK names
    script.config(REG_READBACK, 11)
    script.prog(10, garbage(rng))
    for register in range(REG_PROGRAM0, REG_PROGRAM0 + 4):
        script.read(register)
    script.prog(10, program[10])

    # One write too early
    script.prog(10, program[10])
    script.prog(11, garbage(rng), early=True)
    script.read(REG_RING)
    script.readback(11)
    script.clear()
    script.read(REG_RING)

    # Headers two and three idle words behind a write, still inside the busy window
    script.prog(10, program[10])
    script.idle(1)
    script.prog(11, program[11] ^ MASK64, early=True)
    script.read(REG_RING)
    script.readback(11)
    script.clear()
    script.config(REG_STAGE, STAGE)
    script.idle(2)
    script.write(config_frame(0, REG_STAGE, 9), early=True)
    script.read(REG_RING)
    script.read(REG_STATUS)
    script.clear()
    script.read(REG_RING)

    # Frames cut at every word, and frames too long
    target = 20
    cut = []
    for length in range(1, 6):
        cut.append(prog_frame(0, target, garbage(rng))[:length])
    for length in range(1, 3):
        cut.append(config_frame(0, REG_READBACK, 77)[:length])
        cut.append(read_frame(0, REG_STATUS)[:length])
    cut.append(prog_frame(0, target, garbage(rng)) + [0x1234])
    cut.append(config_frame(0, REG_STAGE, 12) + [0])
    cut.append(read_frame(0, REG_RING) + [0])
    cut.append(clear_frame(0) + [0])
    for command in range(4, 8):
        cut.append([header(0, command), 1, 2][:command - 3])
    for words in cut:
        script.frame(words, gap=2)
        if words[0] >> 8 & 7 in (PROG, CONFIG):
            script.last_write = script.ring.line
        script.read(REG_RING)
        script.clear()
    script.readback(target)
    script.read(REG_STATUS)

    # Cut by a ring reset of our own, then the first frames after it
    script.idle(20)
    script.words(prog_frame(0, target, garbage(rng))[:3])
    script.reset(2)
    script.words(prog_frame(0, target, garbage(rng))[3:])
    script.idle(3)
    script.read(REG_RING)
    script.idle(20)
    script.reset(3)
    script.idle(2)
    script.prog(30, garbage(rng) & ~(1 << 63), early=True)
    script.readback(30)
    script.prog(30, program[30])
    script.readback(30)
    script.idle(20)
    script.reset(2)
    script.idle(1)
    script.words(prog_frame(0, 31, garbage(rng)))
    script.idle(1)
    script.read(REG_RING)
    script.readback(31)
    script.idle(20)
    script.reset(2)
    script.words(clear_frame(0))
    script.idle(1)
    script.read(REG_RING)
    script.readback(target)
    script.read(REG_STATUS)
    script.read(REG_RING)
    script.idle(8)


def core_reset(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(9)
    program = [step(ADD, 8, 0, 4), step(MUL, 9, 0, 4), send(8, NEXT | 8), send(9, NEXT | 9),
               free(0), free(4), ENDWORD]
    inputs = segments(source, 3, (0, 4), passing_every=2)
    cut = 64 + 30
    phase("cr_stream", program=program, stage=STAGE, control=1, inputs=inputs,
          reset=(cut, 0))
    core.reset()
    remainder = []
    for beat in inputs[cut + 1:]:
        remainder.append(beat)
        if beat.last:
            break
    phase("cr_rest", inputs=remainder, check=CHECK_OUTPUTS)
    inputs = segments(source, 2, (0, 4), passing_every=2)
    phase("cr_steps", stage=STAGE, control=1, inputs=inputs, reset=(len(inputs) - 1, 40))
    core.reset()
    phase("cr_first", inputs=source.passing() + source.column(slot_dest(0)),
          check=CHECK_OUTPUTS)
    phase("cr_after", stage=STAGE, control=1,
          inputs=segments(source, 2, (0, 4), passing_every=1))

    # Resets while excess beats of a long column are dropped, while egress
    # reads a SEND and while bitmap steps run, each followed by clean work
    inputs = source.column(slot_dest(0)) + source.column(slot_dest(4), length=80)
    cut = 64 + 70
    phase("cr_long", program=one_step(8, 0, 4), control=1, inputs=inputs, reset=(cut, 0))
    core.reset()
    phase("cr_long_rest", inputs=inputs[cut + 1:], check=CHECK_OUTPUTS)
    inputs = source.column(slot_dest(0), length=31)
    phase("cr_short", stage=STAGE, control=1, inputs=inputs, reset=(len(inputs) - 1, 0))
    core.reset()
    inputs = segments(source, 1, (0, 4))
    phase("cr_send", stage=STAGE, control=1, inputs=inputs, reset=(len(inputs) - 1, 100))
    core.reset()
    kleene = [step(AND, 4, 0, 1), step(OR, 5, 0, 1), step(NOT, 6, 4), step(AND, 7, 5, 6),
              step(OR, 8, 7, 0), step(ISNULL, 9, 13), sendb(4, NEXT | 12), sendb(5, NEXT | 13),
              sendb(8, NEXT | 14), sendb(9, NEXT | 15), freeb(0), freeb(1), ENDWORD]
    inputs = source.boolean(slot_dest(12)) + source.boolean(slot_dest(13))
    phase("cr_kleene", program=kleene, stage=STAGE, control=1, inputs=inputs,
          reset=(len(inputs) - 1, 6))
    core.reset()
    inputs = []
    for _ in range(2):
        inputs += source.boolean(slot_dest(12)) + source.boolean(slot_dest(13))
        inputs += source.passing()
    phase("cr_clean", stage=STAGE, control=1, inputs=inputs)


def ring_reset(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(10)
    phase("rr_stream", program=MAIN, stage=STAGE, control=1,
          inputs=main_segments(source, 8, passing_every=2))
    view = Core()
    view.program = list(core.program)
    view.configure(REG_STAGE, STAGE)
    view.configure(REG_CONTROL, 1)
    script = RingScript(view, volatile=("pc", "segments", "overflow"))
    rng = random.Random(11)
    script.idle(4)
    script.read(REG_STATUS)
    for address in range(100, 104):
        script.prog(address, garbage(rng))
    script.prog(110, garbage(rng))
    script.readback(101)

    # Frames cut by our own ring reset at each word
    for offset in range(6):
        script.idle(16)
        script.words(prog_frame(0, 110, garbage(rng))[:1 + offset])
        script.reset(1 + offset % 3)
        script.words(prog_frame(0, 110, garbage(rng))[1 + offset:])
        script.idle(2)
        script.read(REG_RING)

    # Frames offered at edge 1 and at edge 2 after the reset
    script.idle(20)
    script.reset(2)
    script.idle(1)
    script.words(read_frame(0, REG_STATUS))
    script.idle(1)
    script.read(REG_STATUS)
    script.idle(20)
    script.reset(2)
    script.idle(2)
    script.frame(read_frame(0, REG_RING))
    script.idle(20)
    script.reset(2)
    script.idle(2)
    script.prog(111, garbage(rng), early=True)
    script.readback(111)

    # A write whose request has risen completes across a ring reset
    script.prog(112, garbage(rng))
    script.idle(1)
    script.reset(2)
    script.idle(20)
    script.readback(112)
    script.readback(110)
    script.read(REG_STATUS)
    script.read(REG_RING)
    script.idle(8)
    cases.write("rr_ring.ring.hex", script.encode(), 16)


def chain(cases):
    core = Core()
    core1 = Core()
    phase = Phase(cases, core, core1)
    source = Source(12)
    phase("ch_pass", inputs=source.passing() + source.column(0x15) + source.passing(),
          check=CHECK_OUTPUTS)
    far = PASS_STAGE << 4
    phase("ch_step1", program=one_step(8, 0, 4, far), stage=0, control=1,
          inputs=segments_for(source, 0))
    phase("ch_step9", program=nine_steps([8, 9, 10, 11], 0, 4, far), control=1,
          inputs=segments_for(source, 0))
    stage0 = [step(GT, 4, 0, 4), sendb(4, 0x1C), free(0), free(4), ENDWORD]
    stage1 = [step(ISNULL, 5, 5), step(AND, 6, 0, 5), sendb(6, 0x2C), free(5), freeb(0),
              freeb(5), ENDWORD]
    phase("ch_r3", program=stage0, control=1, program1=stage1, stage1=1, control1=1,
          inputs=r3_segments(source, 4))
    core = Core()
    core1 = Core()
    phase = Phase(cases, core, core1)
    phase("chb_r3", program=stage0, stage=0, control=1, program1=stage1, stage1=1,
          control1=1, inputs=r3_segments(source, 3))
    phase("chb_random", inputs=r3_segments(source, 6))

    # Both stages computing, stage 1 on stage 0's results and on columns of
    # its own that pass stage 0
    stage0 = [step(ADD, 8, 0, 4), step(SUB, 9, 0, 4), step(GT, 4, 0, 4), send(8, 0x10),
              send(9, 0x14), sendb(4, 0x1C), free(0), free(4), ENDWORD]
    stage1 = [step(MUL, 8, 0, 4), step(MAX, 9, 0, 5), step(LE, 2, 4, 5), step(NOT, 1, 0),
              step(OR, 3, 1, 2), send(8, 0x28), send(9, 0x29), sendb(3, 0x2C),
              free(0), free(4), free(5), freeb(0), freeb(1), freeb(2), ENDWORD]
    inputs = []
    for index in range(4):
        inputs += source.column(0x00)
        inputs += source.column(0x04, like_last=True)
        inputs += source.column(0x15)
        if index % 2:
            inputs += source.passing()
    phase("chb_both", program=stage0, control=1, program1=stage1, control1=1, inputs=inputs)


def r3_segments(source, count):
    inputs = []
    for index in range(count):
        inputs += source.column(0x00)
        inputs += source.column(0x04, like_last=True)
        inputs += source.column(0x15, null_rate=0.4)
        if index % 2:
            inputs += source.passing()
    return inputs


def segments_for(source, stage):
    return source.column(stage << 4 | 0) + source.column(stage << 4 | 4, like_last=True)


def lanes2(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(13)
    phase("l2_step1", program=one_step(8, 0, 4), stage=STAGE, control=1,
          inputs=segments(source, 1, (0, 4)))
    phase("l2_step9", program=nine_steps([8, 9, 10, 11], 0, 4), control=1,
          inputs=segments(source, 1, (0, 4)))
    phase("l2_pair", program=one_step(1, 0, 4), control=1,
          inputs=segments(source, 2, (0, 4)))
    phase("l2_main", program=MAIN, control=3, inputs=main_segments(source, 2))
    phase("l2_null", program=OVERFLOW_PROGRAM, control=3,
          inputs=overflow_columns(source, (), ADD) + overflow_columns(source, (), SUB))
    phase("l2_valid", inputs=overflow_columns(source, (99,), SUB))


# Halt on overflow
RUN_HALT = CONTROL_RUN | CONTROL_HALT
RUN_CLEAR_HALT = CONTROL_RUN | CONTROL_CLEAR | CONTROL_HALT
QUIET = 1 << 40


def quiet_column(source, slot):
    """A column whose sums and differences with another such column never overflow."""
    values = [source.rng.randint(-QUIET, QUIET) & MASK64 for _ in range(ROWS)]
    return column_beats(values, random_valid(source.rng), slot_dest(slot))


def overflow_pair(source, op, slot_a, slot_b, rows, null=False):
    """Quiet columns for slots slot_a and slot_b, except that op of the two
    overflows in each of rows. With null set, each of those rows is NULL in one
    of the columns, else it is valid in both."""
    rng = source.rng
    values_a = [rng.randint(-QUIET, QUIET) & MASK64 for _ in range(ROWS)]
    values_b = [rng.randint(-QUIET, QUIET) & MASK64 for _ in range(ROWS)]
    valid_a = random_valid(rng)
    valid_b = random_valid(rng)
    for row in rows:
        values_a[row] = (INT64_MAX if op == ADD else INT64_MIN) & MASK64
        values_b[row] = rng.randint(1, 1000)
        valid_a |= 1 << row
        valid_b |= 1 << row
        if null and row % 2:
            valid_a &= ~(1 << row)
        elif null:
            valid_b &= ~(1 << row)
    return (column_beats(values_a, valid_a, slot_dest(slot_a))
            + column_beats(values_b, valid_b, slot_dest(slot_b)))


def expect_status(core, name, running, pc, overflow=None):
    """Guards the intent of a case against a change of the model or the program."""
    if core.running() != running or core.pc != pc:
        raise ModelError("%s: the model stops with running %d at %d, the case wants %d at %d"
                         % (name, core.running(), core.pc, running, pc))
    if overflow is not None and core.overflow != overflow:
        raise ModelError("%s: overflow %d, the case wants %d" % (name, core.overflow, overflow))


# The step that may overflow writes slot 2 from slots 4 and 8, and the SEND
# and the step behind it use other slots, so only the halt holds them back.
def position_program(op):
    return [step(op, 2, 4, 8), send(9, NEXT | 9), step(ADD, 3, 5, 10), send(3, NEXT | 3),
            send(2, NEXT | 2), free(4), free(8), free(5), free(10), ENDWORD]


def position_inputs(source, op, rows, null=False):
    inputs = quiet_column(source, 5) + quiet_column(source, 10) + quiet_column(source, 9)
    return inputs + overflow_pair(source, op, 4, 8, rows, null)


# Every slot emptied, then a wait for slot 11, which no input fills. The
# model tries ingress ahead of the sequencer, so a case frees no slot ahead of
# the input that fills it, and a halted case is followed by this program.
CLEAN = [free(slot) for slot in range(12)] + [step(ADD, 11, 11, 11), ENDWORD]
CLEAN_WAIT = 12


def clean(phase, core, name, control=CONTROL_RUN):
    overflow = 0 if control & CONTROL_CLEAR else core.overflow
    phase(name, program=CLEAN, control=control)
    expect_status(core, name, running=1, pc=CLEAN_WAIT, overflow=overflow)


def halt(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(15)

    # Overflow in the first, a middle and the last beat, in different lanes
    positions = [(ADD, "add", [("first", 1), ("middle", 130), ("last", 255)]),
                 (SUB, "sub", [("first", 0), ("middle", 127), ("last", 252)])]
    first = True
    for op, op_name, rows in positions:
        for where, row in rows:
            name = "hl_%s_%s" % (op_name, where)
            phase(name, program=position_program(op), stage=STAGE if first else None,
                  control=RUN_HALT, inputs=position_inputs(source, op, [row]))
            expect_status(core, name, running=0, pc=1, overflow=1)
            clean(phase, core, name + "_clean")
            first = False

    # The halt also falls before an instruction whose conditions never hold
    waits = [step(ADD, 2, 4, 8), step(MAX, 6, 7, 11), send(6, NEXT | 6), free(4), free(8),
             ENDWORD]
    phase("hl_wait", program=waits, control=RUN_HALT,
          inputs=overflow_pair(source, ADD, 4, 8, [77]))
    expect_status(core, "hl_wait", running=0, pc=1, overflow=1)
    clean(phase, core, "hl_wait_clean")

    # Run, clear and halt in one write while STATUS.overflow is set
    phase("hl_combined", program=position_program(ADD), control=RUN_CLEAR_HALT,
          inputs=position_inputs(source, ADD, []))
    expect_status(core, "hl_combined", running=1, pc=0, overflow=0)

    # Overflow in NULL rows only
    phase("hl_null", program=position_program(SUB), control=RUN_HALT,
          inputs=position_inputs(source, SUB, range(3, ROWS, 7), null=True))
    expect_status(core, "hl_null", running=1, pc=0, overflow=0)

    # A run with bit 2 at 0 that overflows, then a run with bit 2 at 1 that does not
    phase("hl_after0_a", program=position_program(SUB), control=CONTROL_RUN,
          inputs=position_inputs(source, SUB, [64, 65]))
    expect_status(core, "hl_after0_a", running=1, pc=0, overflow=1)
    phase("hl_after0_b", program=position_program(ADD), control=RUN_HALT,
          inputs=position_inputs(source, ADD, []))
    expect_status(core, "hl_after0_b", running=1, pc=0, overflow=1)

    # A halt, then run written 0 and 1 with STATUS.overflow still set. The
    # program starts again at address 0, sends slot 6 again, and halts again
    # on the same step, whose sources still hold their values.
    restart = [step(MAX, 6, 5, 10), send(6, NEXT | 6), step(ADD, 2, 4, 8), send(9, NEXT | 9),
               send(2, NEXT | 2), free(4), free(8), free(5), free(10), ENDWORD]
    phase("hl_restart_halt", program=restart, control=RUN_HALT,
          inputs=position_inputs(source, ADD, [140]))
    expect_status(core, "hl_restart_halt", running=0, pc=3, overflow=1)
    phase("hl_restart_stop", control=CONTROL_HALT, check=0)
    phase("hl_restart_run", control=RUN_HALT)
    expect_status(core, "hl_restart_run", running=0, pc=3, overflow=1)
    clean(phase, core, "hl_restart_clean")

    # An illegal word right behind the step stops the sequencer before the halt
    illegal = [step(SUB, 2, 4, 8), instruction(0x07), send(2, NEXT | 2), free(4), free(8),
               ENDWORD]
    phase("hl_illegal", program=illegal, control=RUN_HALT,
          inputs=overflow_pair(source, SUB, 4, 8, [200]))
    expect_status(core, "hl_illegal", running=0, pc=1, overflow=1)
    clean(phase, core, "hl_illegal_clean", CONTROL_RUN | CONTROL_CLEAR)


# Two steps, each with its SEND, on two parts of the input: slots 4 and 8
# first, then slots 5 and 10
SPLIT = [step(ADD, 2, 4, 8), send(2, NEXT | 2), step(ADD, 3, 5, 10), send(3, NEXT | 3),
         free(4), free(8), free(5), free(10), ENDWORD]


def split_first(source, rows):
    return overflow_pair(source, ADD, 4, 8, rows)


def split_second(source):
    return overflow_pair(source, ADD, 5, 10, [])


def halt_control(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(16)

    # Bit 2 written 1 after an overflow of the current run, with the program
    # waiting for input, then bits 1 and 2 written while halted
    phase("hc_late_a", program=SPLIT, stage=STAGE, control=CONTROL_RUN,
          inputs=split_first(source, [33]))
    expect_status(core, "hc_late_a", running=1, pc=2, overflow=1)
    phase("hc_late_b", control=RUN_HALT, inputs=split_second(source))
    expect_status(core, "hc_late_b", running=0, pc=2, overflow=1)
    phase("hc_stay_run", control=CONTROL_RUN)
    phase("hc_stay_clear", control=CONTROL_RUN | CONTROL_CLEAR)
    phase("hc_stay_all", control=RUN_CLEAR_HALT)
    expect_status(core, "hc_stay_all", running=0, pc=2, overflow=0)
    clean(phase, core, "hc_late_clean")

    # Bit 2 written 1 while the program waits, before the overflow
    phase("hc_early_a", program=SPLIT, control=CONTROL_RUN)
    expect_status(core, "hc_early_a", running=1, pc=0, overflow=0)
    phase("hc_early_b", control=RUN_HALT,
          inputs=split_first(source, [250]) + split_second(source))
    expect_status(core, "hc_early_b", running=0, pc=1, overflow=1)
    clean(phase, core, "hc_early_clean")

    # Bit 2 written 0 while the program waits, before the overflow
    phase("hc_off_a", program=SPLIT, control=RUN_HALT)
    phase("hc_off_b", control=CONTROL_RUN, inputs=split_first(source, [5]) + split_second(source))
    expect_status(core, "hc_off_b", running=1, pc=0, overflow=1)

    # An overflow of the segment before the last END still counts
    phase("hc_end_a", program=SPLIT, control=CONTROL_RUN,
          inputs=split_first(source, [180]) + split_second(source))
    expect_status(core, "hc_end_a", running=1, pc=0, overflow=1)
    phase("hc_end_b", control=RUN_HALT)
    expect_status(core, "hc_end_b", running=0, pc=0, overflow=1)

    # Bit 2 written with bit 1 after an overflow: no halt, but the next
    # overflow counts again
    phase("hc_clear_a", program=SPLIT, control=CONTROL_RUN, inputs=split_first(source, [99]))
    phase("hc_clear_b", control=RUN_CLEAR_HALT, inputs=split_second(source))
    expect_status(core, "hc_clear_b", running=1, pc=0, overflow=0)
    phase("hc_clear_c", inputs=split_first(source, [100]))
    expect_status(core, "hc_clear_c", running=0, pc=1, overflow=1)
    clean(phase, core, "hc_clear_clean")

    # A step of the earlier run still issues when the new run starts, and
    # overflows in its last beat. Its sources and result share pair 0, so that
    # it takes about 192 cycles. In the new run the first step waits for input,
    # then the same step overflows again, and the halt comes right behind it.
    old = [step(ADD, 6, 4, 8), send(6, NEXT | 6), free(4), free(8), step(ADD, 2, 0, 1),
           step(ADD, 3, 2, 10), send(3, NEXT | 3), free(0), free(1), free(10), ENDWORD]
    phase("hc_old", program=old, control=CONTROL_RUN, restart=RUN_HALT,
          inputs=quiet_column(source, 4) + quiet_column(source, 8)
          + overflow_pair(source, ADD, 0, 1, [254]))
    expect_status(core, "hc_old", running=1, pc=0, overflow=1)
    phase("hc_old_b", inputs=quiet_column(source, 4) + quiet_column(source, 8))
    expect_status(core, "hc_old_b", running=0, pc=5, overflow=1)
    clean(phase, core, "hc_old_clean")

    # The same with bit 2 at 0 in the new run, whose first step starts while
    # the old step still issues, ahead of its overflow. Bit 2 is written 1
    # once the new run waits for input.
    older = [step(ADD, 6, 4, 8), send(6, NEXT | 6, release=0), step(ADD, 7, 9, 11), free(9),
             free(11), step(ADD, 2, 0, 1), step(ADD, 3, 2, 10), send(3, NEXT | 3), free(0),
             free(1), free(10), ENDWORD]
    phase("hc_older", program=older, control=CONTROL_RUN, restart=CONTROL_RUN,
          inputs=quiet_column(source, 4) + quiet_column(source, 8) + quiet_column(source, 9)
          + quiet_column(source, 11) + overflow_pair(source, ADD, 0, 1, [253]))
    expect_status(core, "hc_older", running=1, pc=2, overflow=1)
    phase("hc_older_b", control=RUN_HALT,
          inputs=quiet_column(source, 9) + quiet_column(source, 11))
    expect_status(core, "hc_older_b", running=0, pc=6, overflow=1)
    clean(phase, core, "hc_older_clean")

    # As above, but the new run's first step overflows in its first beat, in
    # the cycle after the old step's last overflow, and the old step does not
    # overflow. That first overflow counts.
    phase("hc_edge", program=older, control=CONTROL_RUN, restart=CONTROL_RUN,
          inputs=overflow_pair(source, ADD, 4, 8, [2]) + quiet_column(source, 9)
          + quiet_column(source, 11) + overflow_pair(source, ADD, 0, 1, []))
    expect_status(core, "hc_edge", running=1, pc=2, overflow=1)
    phase("hc_edge_b", control=RUN_HALT)
    expect_status(core, "hc_edge_b", running=0, pc=2, overflow=1)
    clean(phase, core, "hc_edge_clean")

    # The sequencer halts only once the step that overflowed has made its last
    # write, so STATUS.running still reads 1 while a 192-cycle step that
    # overflowed in its first beat still issues
    long_step = [step(SUB, 2, 0, 1), send(9, NEXT | 9), free(0), free(1), ENDWORD]
    during = 1 | 1 << 1 | STAGE << 4 | 1 << 8
    phase("hc_running", program=long_step, control=RUN_HALT, during=during,
          inputs=quiet_column(source, 9) + overflow_pair(source, SUB, 0, 1, [0]))
    expect_status(core, "hc_running", running=0, pc=1, overflow=1)
    if core.status() | 1 != during:
        raise ModelError("hc_running: STATUS %04x at the halt" % core.status())


def halt_reset(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(17)

    # A ring reset while halted, and one while the program waits with bit 2 at 1
    phase("hr_halt", program=position_program(SUB), stage=STAGE, control=RUN_HALT,
          inputs=position_inputs(source, SUB, [44]))
    expect_status(core, "hr_halt", running=0, pc=1, overflow=1)
    phase("hr_ring_kept")
    clean(phase, core, "hr_clean")
    phase("hr_wait_a", program=SPLIT, control=RUN_HALT)
    expect_status(core, "hr_wait_a", running=1, pc=0, overflow=1)
    phase("hr_wait_b", inputs=split_first(source, [211]))
    expect_status(core, "hr_wait_b", running=0, pc=1, overflow=1)

    # A core reset while halted, then runs with bit 2 at 0 and at 1
    core.reset()
    phase("hr_core_after", program=SPLIT, stage=STAGE, control=CONTROL_RUN,
          inputs=split_first(source, [3]) + split_second(source))
    expect_status(core, "hr_core_after", running=1, pc=0, overflow=1)
    phase("hr_core_halt", program=SPLIT, control=RUN_HALT,
          inputs=split_first(source, [128]) + split_second(source))
    expect_status(core, "hr_core_halt", running=0, pc=1, overflow=1)


# Pass-through behind stored columns
# Stored columns at full rate, with columns for stage 15 right behind them and
# no idle cycle, while steps take the bank pair of the last stored column. Its
# last beat can then wait at the head of ingress with a pass-through beat
# already taken behind it. The bench resets the core ahead of each phase.
ORDER_STAGE = 8
ORDER_PASS_STAGE = 15

# The steps wait for pair 0, which nothing fills, so the program ends there
ORDER_WAIT = step(ISNULL, 24, 12)

# Lengths of the pass-through column ahead of slot 10 in po_burst, from the
# first to one past the last
BURST_GAPS = (72, 86)


def order_inputs(source, slots):
    inputs = []
    for slot in slots:
        inputs += source.column(slot_dest(slot, ORDER_STAGE))
    for _ in range(10):
        inputs += source.passing(ORDER_PASS_STAGE)
    return inputs


def passthrough(cases):
    core = Core()
    phase = Phase(cases, core)
    source = Source(18)

    # Twenty steps read pairs 1 and 2 in every issue cycle and write pair 0,
    # while ingress fills slots 9 to 11 in pair 2
    read_steps = [step(ADD if index % 2 == 0 else MUL, index % 4, 4 + index % 4, 8 + index % 4)
                  for index in range(20)]
    program = read_steps + [step(ISNULL, 25, 11), ORDER_WAIT]
    phase("po_read", program=program, stage=ORDER_STAGE, control=CONTROL_RUN,
          inputs=order_inputs(source, range(4, 12)))
    expect_status(core, "po_read", running=1, pc=len(program) - 1)

    # Steps with both sources in pair 0 issue every other cycle and write
    # pair 2 in every other cycle, while ingress fills slots 10 and 11 there
    core.reset()
    write_steps = [step(ADD if index % 2 == 0 else MUL, 8 + index % 2, 0, 1)
                   for index in range(8)]
    program = write_steps + [ORDER_WAIT]
    phase("po_write", program=program, stage=ORDER_STAGE, control=CONTROL_RUN,
          inputs=order_inputs(source, (0, 1, 10, 11)))
    expect_status(core, "po_write", running=1, pc=len(program) - 1)

    # The second step writes pair 2 in every cycle for 64 cycles. It starts
    # once the first, whose result shares pair 0 with A, has issued, and a
    # pass-through column between the sources and slot 10 moves that column
    # against it by one cycle more in each segment. The burst meets the last
    # beat of slot 10 behind a gap of 78 or 79 beats. The ISNULL holds the
    # FREE of slot 10 until its column is in.
    core.reset()
    program = [step(ADD, 2, 0, 4), step(ADD, 8, 0, 4), step(ISNULL, 24, 10), freeb(24),
               free(10), free(0), free(4), ENDWORD]
    inputs = []
    for gap in range(BURST_GAPS[0], BURST_GAPS[1]):
        inputs += source.column(slot_dest(0, ORDER_STAGE))
        inputs += source.column(slot_dest(4, ORDER_STAGE))
        inputs += source.column(ORDER_PASS_STAGE << 4 | 5, length=gap)
        inputs += source.column(slot_dest(10, ORDER_STAGE))
        inputs += source.passing(ORDER_PASS_STAGE) + source.passing(ORDER_PASS_STAGE)
    phase("po_burst", program=program, stage=ORDER_STAGE, control=CONTROL_RUN, inputs=inputs)
    expect_status(core, "po_burst", running=1, pc=0)


GROUPS = [workload, conflicts, ops, backpressure, bitmap, framing, ring, core_reset,
          ring_reset, chain, lanes2, halt, halt_control, halt_reset, passthrough]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in os.listdir(arguments.out):
        if name.endswith(".hex"):
            os.remove(os.path.join(arguments.out, name))
    cases = Cases(arguments.out)
    for group in GROUPS:
        group(cases)
    print("%d files in %s" % (len(cases.names), arguments.out))


if __name__ == "__main__":
    main()
