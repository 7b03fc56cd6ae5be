#!/usr/bin/env python3
# ==========================================================================
# mau_model.py
# Reference model and testbench case generator
# ==========================================================================

import argparse
import os
import random
import sys
from collections import deque
from functools import partial

# ==========================================================================
# Constants
# ==========================================================================

WORD_BITS      = 64
WORD_MASK      = (1 << WORD_BITS) - 1
DIGIT_BITS     = 16
DIGIT_MASK     = (1 << DIGIT_BITS) - 1
THREADS        = 8
SLOTS          = 7
SLOT_WORDS     = 34
QUEUE_DEPTH    = 4
SIZE_MIN       = 4
SIZE_MAX       = 32
ADDR_RESERVED  = range(238, 255)
ADDR_COMMAND   = 255
DEFAULT_STAGES = 2

OP_MUL  = 0
OP_SQR  = 1
OP_ADD  = 2
OP_SUB  = 3
OP_READ = 4
OP_NAME = {OP_MUL: "MUL", OP_SQR: "SQR", OP_ADD: "ADD", OP_SUB: "SUB", OP_READ: "READ"}

# Source fields that each opcode reads
OP_SOURCES = {
    OP_MUL:  ("a", "b", "n"),
    OP_SQR:  ("a", "n"),
    OP_ADD:  ("a", "b", "n"),
    OP_SUB:  ("a", "b", "n"),
    OP_READ: ("a",),
}

ERROR_OVF = 0
ERROR_ILL = 8
ERROR_RSV = 16

# ==========================================================================
# Arithmetic
# ==========================================================================


def words_of(size):
    return size + 1


def digit_count(size, stages):
    digits = 4 * size + 1
    return -(-digits // stages) * stages


def radix(size, stages):
    return 1 << (DIGIT_BITS * digit_count(size, stages))


def n_prime(modulus):
    return (-pow(modulus, -1, 1 << DIGIT_BITS)) & DIGIT_MASK


def montgomery(a, b, modulus, size, stages):
    prime = n_prime(modulus)
    total = 0
    for i in range(digit_count(size, stages)):
        digit = (b >> (DIGIT_BITS * i)) & DIGIT_MASK
        partial = total + a * digit
        quotient = ((partial & DIGIT_MASK) * prime) & DIGIT_MASK
        total = (partial + quotient * modulus) >> DIGIT_BITS
    return total


def modular_add(a, b, modulus, size):
    width = WORD_BITS * words_of(size)
    difference = a + b - 2 * modulus
    result = a + b if difference < 0 else difference
    return result & ((1 << width) - 1)


def modular_sub(a, b, modulus, size):
    width = WORD_BITS * words_of(size)
    difference = a - b
    result = difference + 2 * modulus if difference < 0 else difference
    return result & ((1 << width) - 1)


def operate(op, a, b, modulus, size, stages):
    if op == OP_MUL:
        return montgomery(a, b, modulus, size, stages)
    if op == OP_SQR:
        return montgomery(a, a, modulus, size, stages)
    if op == OP_ADD:
        return modular_add(a, b, modulus, size)
    if op == OP_SUB:
        return modular_sub(a, b, modulus, size)
    raise ValueError("no arithmetic for opcode %d" % op)


def to_words(value, count):
    if value < 0 or value >> (WORD_BITS * count):
        raise ValueError("value does not fit in %d words" % count)
    return [(value >> (WORD_BITS * i)) & WORD_MASK for i in range(count)]


def from_words(words):
    if None in words:
        return None
    value = 0
    for i, word in enumerate(words):
        value |= word << (WORD_BITS * i)
    return value


def in_range(op, a, b, modulus, size):
    """Inputs below 2N, N odd and at least 2^(64(n-1)), as the arithmetic needs."""
    inputs = (a,) if op == OP_SQR else (a, b)
    if modulus is None or None in inputs:
        return False
    if modulus % 2 == 0 or modulus < 1 << (WORD_BITS * (size - 1)):
        return False
    return all(value < 2 * modulus for value in inputs)


def chain_latency(stages):
    return 3 * stages + 3


def cycles(op, size, stages):
    """Cycle count C from hand-over to the last result word, both counted."""
    e = words_of(size)
    load = 3 * -(-e // 2)
    if op in (OP_MUL, OP_SQR):
        passes = digit_count(size, stages) // stages
        array = (passes - 1) * max(e, chain_latency(stages)) + e + 3 * stages + 4
    else:
        array = 2 * e + 3 * stages + 7
    return load + 5 + array

# ==========================================================================
# Command word
# ==========================================================================


def command(op, size, dst=0, a=(0, 0), b=(0, 0), n=(0, 0), irq=False, upper=0):
    word = op & 7
    word |= int(irq) << 3
    word |= (size & 0x3F) << 4
    word |= (dst & 7) << 10
    word |= (a[0] & 7) << 13
    word |= (a[1] & 7) << 16
    word |= (b[0] & 7) << 19
    word |= (b[1] & 7) << 22
    word |= (n[0] & 7) << 25
    word |= (n[1] & 7) << 28
    word |= (upper << 31) & WORD_MASK
    return word


def decode(word):
    return {
        "op":   word & 7,
        "irq":  (word >> 3) & 1,
        "size": (word >> 4) & 0x3F,
        "dst":  (word >> 10) & 7,
        "a":    ((word >> 13) & 7, (word >> 16) & 7),
        "b":    ((word >> 19) & 7, (word >> 22) & 7),
        "n":    ((word >> 25) & 7, (word >> 28) & 7),
    }


def command_is_legal(word):
    fields = decode(word)
    op = fields["op"]
    if op not in OP_SOURCES:
        return False
    if not SIZE_MIN <= fields["size"] <= SIZE_MAX:
        return False
    if op != OP_READ and fields["dst"] == 7:
        return False
    return all(fields[source][1] != 7 for source in OP_SOURCES[op])


def result_row(slot, size):
    return (SLOT_WORDS * slot + words_of(size) - 1) >> 1


# Even and odd source words of the three phases of a load group
LOAD_PHASES = (("n", "a"), ("a", "b"), ("b", "n"))


def load_cycles(size):
    """Source words of MUL, ADD and SUB by sampling cycle, the first at index 0."""
    count = words_of(size)
    cycles = []
    for group in range((count + 1) // 2):
        for even, odd in LOAD_PHASES:
            words = [(even, 2 * group)]
            if 2 * group + 1 < count:
                words.append((odd, 2 * group + 1))
            cycles.append(words)
    return cycles


def granted_load(size, sources, granted, op=OP_ADD):
    """Sources with 0 for every word whose sampling cycle is not granted.

    Cycle j follows edge h + j of a hand-over in the cycle after edge h, and
    granted holds the cycles in which the grant is 1 (interface
    specification, section 8.4). SQR reads each word of A twice, once in
    place of B, and has a twin only when both reads of a word agree.
    """
    count = words_of(size)
    words = {field: to_words(value, count) for field, value in sources.items()}
    if op == OP_SQR:
        words["b"] = list(words["a"])
    for cycle, sampled in enumerate(load_cycles(size), start=1):
        if cycle not in granted:
            for field, word in sampled:
                words[field][word] = 0
    if op == OP_SQR and words.pop("b") != words["a"]:
        raise ValueError("SQR n=%d: a word of A is granted in one read only" % size)
    return {field: from_words(value) for field, value in words.items()}

# ==========================================================================
# Unit model
# ==========================================================================


class Unit:
    """Untimed model of mau: storage, queues, scheduler and registers.

    Commands run one at a time. At each hand-over the context after the
    last one handed over, in increasing order modulo 8, is taken among the
    enabled contexts with a queued command.

    With grant set the unit is mau_eco: a source of another context reads as
    zeros, and a result whose operands leave the ranges of the interface
    specification (section 4.2) is undefined (None), as is every word stored
    from it.
    """

    def __init__(self, stages=DEFAULT_STAGES, grant=False):
        self.stages = stages
        self.grant = grant
        self.storage = [[0] * 256 for _ in range(THREADS)]
        self.reset()

    def reset(self):
        self.queues = [deque() for _ in range(THREADS)]
        self.ctx_enable = 0
        self.irq_enable = 0
        self.irq_pending = 0
        self.error = 0
        self.completed = [0] * THREADS
        self.last_context = THREADS - 1
        self.responses = [[] for _ in range(THREADS)]
        self.order = []

    # Core port

    def port_write(self, thread, address, data):
        if address < SLOT_WORDS * SLOTS:
            self.storage[thread][address] = data & WORD_MASK
        elif address in ADDR_RESERVED:
            self.error |= 1 << (ERROR_RSV + thread)
        elif not command_is_legal(data):
            self.error |= 1 << (ERROR_ILL + thread)
        elif len(self.queues[thread]) == QUEUE_DEPTH:
            self.error |= 1 << (ERROR_OVF + thread)
        else:
            self.queues[thread].append(data & WORD_MASK)

    def write_slot(self, context, slot, value, count):
        if value is None:
            base = SLOT_WORDS * slot
            self.storage[context][base:base + count] = [None] * count
            return
        for word, data in enumerate(to_words(value, count)):
            self.port_write(context, SLOT_WORDS * slot + word, data)

    def slot_words(self, context, slot, count):
        base = SLOT_WORDS * slot
        return self.storage[context][base:base + count]

    def slot_value(self, context, slot, count):
        return from_words(self.slot_words(context, slot, count))

    # Words of a source as the load engine of the requesting context sees them
    def granted_words(self, context, source, count):
        if self.grant and source[0] != context:
            return [0] * count
        return self.slot_words(*source, count)

    def granted_value(self, context, source, count):
        return from_words(self.granted_words(context, source, count))

    # Registers

    def ctx_status(self, context):
        return len(self.queues[context]) | ((self.completed[context] & 0xFF) << 8)

    def irq(self):
        return self.irq_pending & self.irq_enable

    # Scheduler

    def pick(self):
        for step in range(1, THREADS + 1):
            context = (self.last_context + step) % THREADS
            if (self.ctx_enable >> context) & 1 and self.queues[context]:
                return context
        return None

    def step(self):
        context = self.pick()
        if context is None:
            return False
        self.last_context = context
        word = self.queues[context].popleft()
        self.execute(context, word)
        return True

    def run(self):
        while self.step():
            pass

    def execute(self, context, word):
        fields = decode(word)
        op = fields["op"]
        count = words_of(fields["size"])
        if op == OP_READ:
            self.responses[context].extend(self.granted_words(context, fields["a"], count))
        else:
            a = self.granted_value(context, fields["a"], count)
            b = self.granted_value(context, fields["b"], count)
            modulus = self.granted_value(context, fields["n"], count)
            if self.grant and not in_range(op, a, b, modulus, fields["size"]):
                result = None
            else:
                result = operate(op, a, b, modulus, fields["size"], self.stages)
            self.write_slot(context, fields["dst"], result, count)
        self.completed[context] += 1
        if fields["irq"]:
            self.irq_pending |= 1 << context
        self.order.append(context)

# ==========================================================================
# Operands
# ==========================================================================


def random_modulus(rng, size, kind="random"):
    low = 1 << (WORD_BITS * (size - 1))
    high = 1 << (WORD_BITS * size)
    if kind == "min":
        return low + 1
    if kind == "max":
        return high - 1
    if kind == "high":
        return rng.randrange(high >> 1, high) | 1
    return rng.randrange(low, high) | 1


def random_below(rng, bound):
    return rng.randrange(bound)

# ==========================================================================
# Case files
# ==========================================================================

# Record header flags
FLAG_WRITE_A  = 1 << 0
FLAG_WRITE_B  = 1 << 1
FLAG_WRITE_N  = 1 << 2
FLAG_CHECK    = 1 << 3
FLAG_MEASURE  = 1 << 4
FLAG_RESPONSE = 1 << 5
FLAG_RESULT   = 1 << 6
FLAG_NO_ISSUE = 1 << 7

# Both result flags together mark a result that the interface specification
# leaves undefined. Its words are written as zeros and the bench does not
# compare them.
FLAG_UNDEFINED = FLAG_RESULT | FLAG_RESPONSE

FILE_MAGIC   = 0x4D415543
RECORD_MAGIC = 0xCA5E
FILE_VERSION = 1


class CaseFile:
    """Records of one bench run, written as 64-bit words for $readmemh."""

    def __init__(self, name, unit):
        self.name = name
        self.unit = unit
        self.words = []
        self.count = 0

    def add(self, thread, word, flags, a=None, b=None, n=None, result=None, tag=0):
        fields = decode(word)
        count = words_of(fields["size"]) if SIZE_MIN <= fields["size"] <= SIZE_MAX else 1
        header = (RECORD_MAGIC << 48) | ((flags & 0xFF) << 40) | ((thread & 0xFF) << 32)
        header |= ((count & 0xFF) << 24) | ((tag & 0xFF) << 16) | (self.count & 0xFFFF)
        self.words += [header, word]
        for flag, value in ((FLAG_WRITE_A, a), (FLAG_WRITE_B, b), (FLAG_WRITE_N, n)):
            if flags & flag:
                self.words += to_words(value, count)
        if flags & (FLAG_RESULT | FLAG_RESPONSE):
            self.words += to_words(0 if result is None else result, count)
        self.count += 1

    def operation(self, thread, word, a=None, b=None, n=None, flags=0, tag=0):
        """Writes the given sources into the unit, runs the command, adds the record."""
        fields = decode(word)
        count = words_of(fields["size"])
        if a is not None:
            self.unit.write_slot(*fields["a"], a, count)
            flags |= FLAG_WRITE_A
        if b is not None:
            self.unit.write_slot(*fields["b"], b, count)
            flags |= FLAG_WRITE_B
        if n is not None:
            self.unit.write_slot(*fields["n"], n, count)
            flags |= FLAG_WRITE_N
        enable = self.unit.ctx_enable
        self.unit.ctx_enable = 1 << thread
        self.unit.port_write(thread, ADDR_COMMAND, word)
        self.unit.run()
        self.unit.ctx_enable = enable
        if fields["op"] == OP_READ:
            result = from_words(self.unit.responses[thread][-count:])
            flags |= FLAG_RESPONSE
        else:
            result = self.unit.slot_value(thread, fields["dst"], count)
            flags |= FLAG_RESULT
        if result is None:
            flags |= FLAG_UNDEFINED
        self.add(thread, word, flags, a, b, n, result, tag)
        return result

    def data(self, context, slot, size, value, tag=0):
        """Operand written by the port with no command."""
        word = command(OP_READ, size, a=(context, slot))
        self.unit.write_slot(context, slot, value, words_of(size))
        self.add(context, word, FLAG_NO_ISSUE | FLAG_WRITE_A, a=value, tag=tag)

    def write(self, directory, stages, generator):
        path = os.path.join(directory, self.name + ".hex")
        preamble = (FILE_MAGIC << 32) | ((stages & 0xFF) << 24) | (FILE_VERSION << 16) | self.count
        with open(path, "w") as handle:
            handle.write("// Generated by %s; do not edit\n" % generator)
            handle.write("// Case records of the %s run, for S = %d\n" % (self.name, stages))
            handle.write("%016x\n" % preamble)
            for word in self.words:
                handle.write("%016x\n" % word)
        return path

# ==========================================================================
# Runs
# ==========================================================================


def boundary_operands(rng, kind, size):
    """Modulus and inputs (all below 2N) of one boundary class."""
    modulus_kind = {"ones": "high", "n_min": "min", "n_max": "max"}.get(kind, "random")
    modulus = random_modulus(rng, size, modulus_kind)
    a = random_below(rng, 2 * modulus)
    b = random_below(rng, 2 * modulus)
    if kind == "a_zero":
        a = 0
    elif kind == "a_one":
        a = 1
    elif kind == "n_minus_one":
        a, b = modulus - 1, modulus - 1
    elif kind == "a_n":
        a = modulus
    elif kind == "two_n_minus_one":
        a, b = 2 * modulus - 1, 2 * modulus - 1
    elif kind == "ones":
        a = b = (1 << (WORD_BITS * size)) - 1
    elif kind == "b_zero":
        b = 0
    elif kind == "b_one":
        b = 1
    return modulus, a, b


MUL_CLASSES = ["random", "foreign", "a_zero", "a_one", "n_minus_one", "a_n",
               "two_n_minus_one", "ones", "b_zero", "b_one", "n_min", "n_max"]
SQR_CLASSES = ["random", "a_zero", "a_one", "n_minus_one", "a_n",
               "two_n_minus_one", "ones", "n_min", "n_max"]


def case_name(name, grant):
    return "eco_" + name if grant else name


def generate_sizes(stages, grant=False):
    """MUL and SQR at every size on random and boundary operands."""
    rng = random.Random(0x5121)
    cases = CaseFile(case_name("sizes", grant), Unit(stages, grant))
    measured = FLAG_MEASURE | FLAG_CHECK
    for size in range(SIZE_MIN, SIZE_MAX + 1):
        thread = size % THREADS
        dst = size % 3
        boundary = MUL_CLASSES[2:]
        picks = [0, 1, 2 + (2 * size) % len(boundary), 2 + (2 * size + 1) % len(boundary)]
        for pick in picks:
            kind = MUL_CLASSES[pick]
            modulus, a, b = boundary_operands(rng, kind, size)
            a_ctx, n_ctx = thread, thread
            if kind == "foreign":
                a_ctx, n_ctx = (thread + 3) % THREADS, (thread + 5) % THREADS
            word = command(OP_MUL, size, dst, a=(a_ctx, 3), b=(thread, 4), n=(n_ctx, 5), irq=True)
            cases.operation(thread, word, a, b, modulus, flags=measured, tag=pick)
        sqr_boundary = SQR_CLASSES[1:]
        for pick in (0, 1 + size % len(sqr_boundary)):
            kind = SQR_CLASSES[pick]
            modulus, a, _ = boundary_operands(rng, kind, size)
            word = command(OP_SQR, size, dst, a=(thread, 6), b=(thread, 7), n=(thread, 5), irq=True)
            cases.operation(thread, word, a, None, modulus, flags=measured,
                            tag=MUL_CLASSES.index(kind))
    return cases


ADD_CLASSES = ["below", "equal", "above", "a_equal_b", "random"]
SUB_CLASSES = ["a_less", "a_equal", "a_greater"]


def generate_addsub(stages):
    """ADD and SUB at every size with A < B, A = B, A > B and A + B around 2N."""
    rng = random.Random(0xADD5)
    cases = CaseFile("addsub", Unit(stages))
    measured = FLAG_MEASURE | FLAG_CHECK
    for size in range(SIZE_MIN, SIZE_MAX + 1):
        thread = (size + 3) % THREADS
        dst = 6 - size % 2
        for index, kind in enumerate(ADD_CLASSES):
            modulus = random_modulus(rng, size, "high" if size % 2 else "random")
            limit = 2 * modulus
            if kind == "below":
                a = random_below(rng, modulus)
                b = rng.randrange(a + 1, limit - a)
            elif kind == "equal":
                a = rng.randrange(1, limit)
                b = limit - a
                a, b = min(a, b), max(a, b)
            elif kind == "above":
                b = rng.randrange(modulus + 1, limit - 1)
                a = rng.randrange(b + 1, limit)
            elif kind == "a_equal_b":
                a = b = random_below(rng, limit)
            else:
                a, b = random_below(rng, limit), random_below(rng, limit)
            word = command(OP_ADD, size, dst, a=(thread, 0), b=(thread, 1), n=(thread, 2), irq=True)
            cases.operation(thread, word, a, b, modulus, flags=measured, tag=index)
        for index, kind in enumerate(SUB_CLASSES):
            modulus = random_modulus(rng, size)
            limit = 2 * modulus
            a = rng.randrange(1, limit - 1)
            b = rng.randrange(a + 1, limit)
            if kind == "a_equal":
                b = a
            elif kind == "a_greater":
                a, b = b, a
            word = command(OP_SUB, size, dst, a=(thread, 1), b=(thread, 0), n=(thread, 2), irq=True)
            cases.operation(thread, word, a, b, modulus, flags=measured, tag=8 + index)
    return cases


# Sizes of the workload threads, with n >> 1 distinct so that no two
# threads share a last-word row of the bank trace.
WORKLOAD_SIZES = [32, 16, 8, 24, 4, 12, 20, 28]


def generate_workload(stages):
    """Dependent MUL streams at n = 16 and 32, then eight threads at once."""
    rng = random.Random(0x3012)
    unit = Unit(stages)
    cases = CaseFile("workload", unit)

    # Dependent streams, tag 1 for n = 16 and 2 for n = 32
    for tag, size, length in ((1, 16, 6), (2, 32, 4)):
        thread = 2
        modulus = random_modulus(rng, size)
        x = random_below(rng, 2 * modulus)
        b = random_below(rng, 2 * modulus)
        cases.data(thread, 0, size, modulus, tag)
        cases.data(thread, 3, size, b, tag)
        cases.data(thread, 1, size, x, tag)
        source = 1
        for _ in range(length):
            dst = 3 - source
            word = command(OP_MUL, size, dst, a=(thread, source), b=(thread, 3), n=(thread, 0))
            cases.operation(thread, word, tag=tag)
            source = dst
        word = command(OP_READ, size, a=(thread, source))
        cases.operation(thread, word, tag=tag)

    # Eight-thread workload (tag 3), each thread with a chain in slots 1 and 2
    for thread, size in enumerate(WORKLOAD_SIZES):
        modulus = random_modulus(rng, size)
        cases.data(thread, 0, size, modulus, 3)
        cases.data(thread, 1, size, random_below(rng, 2 * modulus), 3)
        cases.data(thread, 3, size, random_below(rng, 2 * modulus), 3)
        cases.data(thread, 4, size, random_below(rng, 2 * modulus), 3)
    plan = [OP_MUL, OP_SQR, OP_ADD, OP_MUL, OP_READ, OP_SQR, OP_SUB, OP_MUL, OP_SQR, OP_READ]
    for thread, size in enumerate(WORKLOAD_SIZES):
        source = 1
        head = plan[:4]
        rng.shuffle(head)
        steps = head + plan[4:]
        for step, op in enumerate(steps):
            if op == OP_READ:
                word = command(OP_READ, size, a=(thread, source))
            else:
                dst = 3 - source
                other = (thread, 3 if step % 2 else 4)
                word = command(op, size, dst, a=(thread, source), b=other, n=(thread, 0),
                               irq=rng.random() < 0.4)
                source = dst
            cases.operation(thread, word, tag=3)
        cases.operation(thread, command(OP_READ, size, a=(thread, source)), tag=3)
    return cases


def generate_shared(stages, grant=False):
    """Shared modulus, foreign sources and foreign READ, as frozen."""
    rng = random.Random(0x5AED)
    unit = Unit(stages, grant)
    cases = CaseFile(case_name("shared", grant), unit)
    size = 8
    modulus = random_modulus(rng, size)

    # One modulus in context 0 slot 0 for every context, tag 1
    cases.data(0, 0, size, modulus, 1)
    for thread in range(THREADS):
        word = command(OP_MUL, size, 1, a=(thread, 2), b=(thread, 3), n=(0, 0))
        cases.operation(thread, word, random_below(rng, 2 * modulus),
                        random_below(rng, 2 * modulus), flags=FLAG_CHECK, tag=1)

    # Foreign A and B from context 2, which is left disabled, tag 2
    secret = random_below(rng, 2 * modulus)
    cases.data(2, 4, size, secret, 2)
    cases.data(2, 5, size, random_below(rng, 2 * modulus), 2)
    for thread in (5, 6):
        word = command(OP_MUL, size, 6, a=(2, 4), b=(2, 5), n=(0, 0))
        cases.operation(thread, word, flags=FLAG_CHECK, tag=2)
    word = command(OP_SQR, size, 4, a=(2, 4), n=(0, 0))
    cases.operation(7, word, flags=FLAG_CHECK, tag=2)

    # Copy of a foreign operand by ADD with zero, then READ of it, tag 3
    cases.data(1, 5, size, 0, 3)
    word = command(OP_ADD, size, 3, a=(2, 4), b=(1, 5), n=(0, 0))
    cases.operation(1, word, flags=FLAG_CHECK, tag=3)
    cases.operation(1, command(OP_READ, size, a=(1, 3)), tag=3)

    # Foreign READ of a disabled context at several sizes, tag 4
    for reader, size_read in ((5, 4), (3, 17), (6, 32)):
        cases.data(4, 6, size_read, rng.getrandbits(WORD_BITS * words_of(size_read)), 4)
        cases.data(reader, 6, size_read, rng.getrandbits(WORD_BITS * words_of(size_read)), 4)
        cases.operation(reader, command(OP_READ, size_read, a=(4, 6)), tag=4)
        cases.operation(reader, command(OP_READ, size_read, a=(reader, 6)), tag=4)
    return cases


def generate_queue(stages):
    """Full queue of a disabled context, enable in flight, round-robin order."""
    rng = random.Random(0x0E0E)
    unit = Unit(stages)
    cases = CaseFile("queue", unit)

    # Four chained ADDs queued in disabled context 3, a fifth discarded (tag 1)
    size = 6
    modulus = random_modulus(rng, size)
    cases.data(3, 0, size, modulus, 1)
    cases.data(3, 1, size, random_below(rng, 2 * modulus), 1)
    cases.data(3, 2, size, random_below(rng, 2 * modulus), 1)
    cases.data(3, 5, size, random_below(rng, 2 * modulus), 1)
    source = 1
    for _ in range(4):
        dst = 4 if source == 3 else 3
        word = command(OP_ADD, size, dst, a=(3, source), b=(3, 2), n=(3, 0))
        unit.port_write(3, ADDR_COMMAND, word)
        cases.add(3, word, 0, tag=1)
        source = dst
    fifth = command(OP_ADD, size, 5, a=(3, 1), b=(3, 2), n=(3, 0))
    unit.port_write(3, ADDR_COMMAND, fifth)
    cases.add(3, fifth, 0, tag=1)
    assert unit.error == 1 << (ERROR_OVF + 3) and len(unit.queues[3]) == QUEUE_DEPTH

    # Traffic of threads 1 and 6 while context 3 is full (tag 2)
    for thread in (1, 6):
        modulus_other = random_modulus(rng, 5)
        word = command(OP_ADD, 5, 2, a=(thread, 0), b=(thread, 1), n=(thread, 3))
        cases.operation(thread, word, random_below(rng, 2 * modulus_other),
                        random_below(rng, 2 * modulus_other), modulus_other,
                        flags=FLAG_CHECK, tag=2)

    # Context 3 enabled, the chain completes and slot 5 stays unchanged (tag 3)
    unit.ctx_enable = 0xFF
    unit.run()
    unit.ctx_enable = 0
    cases.operation(3, command(OP_READ, size, a=(3, source)), tag=3)
    cases.operation(3, command(OP_READ, size, a=(3, 5)), tag=3)

    # A long MUL and a queued ADD, CTX_ENABLE cleared in flight (tag 4)
    size = 32
    modulus = random_modulus(rng, size)
    word = command(OP_MUL, size, 1, a=(4, 2), b=(4, 3), n=(4, 0), irq=True)
    cases.operation(4, word, random_below(rng, 2 * modulus), random_below(rng, 2 * modulus),
                    modulus, flags=FLAG_CHECK, tag=4)
    word = command(OP_ADD, size, 5, a=(4, 1), b=(4, 3), n=(4, 0), irq=True)
    cases.operation(4, word, flags=FLAG_CHECK, tag=4)

    # Round-robin order (tag = expected rank). Context 5 runs alone, then
    # every context queues one ADD of the same size while all are disabled,
    # and one write enables all. Contexts 6 and 7 share slot 6, so their
    # results differ in the top word to keep the last-word keys apart.
    size = 6
    word = command(OP_ADD, 4, 6, a=(5, 0), b=(5, 1), n=(5, 2))
    modulus = random_modulus(rng, 4)
    cases.operation(5, word, random_below(rng, 2 * modulus), random_below(rng, 2 * modulus),
                    modulus, flags=FLAG_CHECK, tag=0x20)
    assert unit.last_context == 5
    words = {}
    for context in range(THREADS):
        modulus = random_modulus(rng, size, "high")
        if context == 7:
            a, b = 2 * modulus - 1, 0
        elif context == 6:
            a, b = 1, 2
        else:
            a, b = random_below(rng, 2 * modulus), random_below(rng, 2 * modulus)
        slots = [slot for slot in range(SLOTS) if slot != min(context, 6)][:3]
        cases.data(context, slots[0], size, a, 0x10)
        cases.data(context, slots[1], size, b, 0x10)
        cases.data(context, slots[2], size, modulus, 0x10)
        words[context] = command(OP_ADD, size, min(context, 6), a=(context, slots[0]),
                                 b=(context, slots[1]), n=(context, slots[2]))
        unit.port_write(context, ADDR_COMMAND, words[context])
    unit.ctx_enable = 0xFF
    unit.run()
    unit.ctx_enable = 0
    keys = set()
    for context in range(THREADS):
        dst = min(context, 6)
        result = unit.slot_value(context, dst, words_of(size))
        keys.add((result_row(dst, size), to_words(result, words_of(size))[-1]))
        rank = unit.order[-THREADS:].index(context)
        cases.add(context, words[context], FLAG_RESULT | FLAG_CHECK, result=result, tag=0x30 + rank)
    assert len(keys) == THREADS
    return cases


def generate_errors(stages):
    """Reserved addresses, illegal commands, legal use of slot 7."""
    rng = random.Random(0xE770)
    unit = Unit(stages)
    cases = CaseFile("errors", unit)
    size = 5
    modulus = random_modulus(rng, size)

    # Operands of thread 2, including the would-be destinations (tag 1)
    for slot in range(SLOTS):
        cases.data(2, slot, size, random_below(rng, 2 * modulus) if slot else modulus, 1)
    cases.data(6, 0, 32, rng.getrandbits(WORD_BITS * 33), 1)
    cases.data(6, 6, 32, rng.getrandbits(WORD_BITS * 33), 1)

    # Illegal commands, each with IRQ set (tag 2)
    legal = dict(size=size, dst=4, a=(2, 1), b=(2, 2), n=(2, 0), irq=True)
    illegal = [
        command(5, **legal),
        command(6, **legal),
        command(7, **legal),
        command(OP_MUL, 3, 4, (2, 1), (2, 2), (2, 0), True),
        command(OP_MUL, 0, 4, (2, 1), (2, 2), (2, 0), True),
        command(OP_ADD, 33, 4, (2, 1), (2, 2), (2, 0), True),
        command(OP_READ, 63, 4, (2, 1), (2, 2), (2, 0), True),
        command(OP_MUL, size, 7, (2, 1), (2, 2), (2, 0), True),
        command(OP_SUB, size, 4, (2, 7), (2, 2), (2, 0), True),
        command(OP_ADD, size, 4, (2, 1), (2, 7), (2, 0), True),
        command(OP_SQR, size, 4, (2, 1), (2, 2), (2, 7), True),
        command(OP_READ, size, 4, (2, 7), (2, 2), (2, 0), True),
    ]
    for word in illegal:
        assert not command_is_legal(word)
        unit.port_write(2, ADDR_COMMAND, word)
        cases.add(2, word, 0, tag=2)
    assert unit.error == 1 << (ERROR_ILL + 2) and not unit.queues[2]

    # Slot 7 in unused fields and upper bits set are legal (tag 3)
    for word in (
        command(OP_SQR, size, 5, (2, 1), (2, 7), (2, 0), upper=rng.getrandbits(33)),
        command(OP_MUL, size, 6, (2, 5), (2, 2), (2, 0), upper=(1 << 33) - 1),
        command(OP_READ, size, 7, (2, 5), (2, 7), (2, 7)),
    ):
        assert command_is_legal(word)
        cases.operation(2, word, flags=FLAG_CHECK, tag=3)

    # The would-be destination of the illegal commands is unchanged (tag 4)
    cases.operation(2, command(OP_READ, size, a=(2, 4)), tag=4)
    cases.operation(6, command(OP_READ, 32, a=(6, 0)), tag=4)
    cases.operation(6, command(OP_READ, 32, a=(6, 6)), tag=4)
    return cases


def generate_hazards(stages, grant=False):
    """Waits on in-flight destinations, port writes against commands, bank conflicts."""
    rng = random.Random(0x4A2A)
    unit = Unit(stages, grant)
    cases = CaseFile(case_name("hazards", grant), unit)

    # Context 0 MUL into (0,5); contexts 1, 2, 3 then read (0,5) (tag 1).
    # The old contents of (0,5) differ from the product.
    for size, first, readers in ((32, 0, (1, 2, 3)), (4, 6, (7, 5, 4))):
        modulus = random_modulus(rng, size)
        limit = 2 * modulus
        cases.data(first, 5, size, random_below(rng, limit), 1)
        for context in readers:
            cases.data(context, 0, size, modulus, 1)
            cases.data(context, 4, size, random_below(rng, limit), 1)
        word = command(OP_MUL, size, 5, a=(first, 1), b=(first, 2), n=(first, 0), irq=True)
        cases.operation(first, word, random_below(rng, limit), random_below(rng, limit), modulus,
                        flags=FLAG_CHECK, tag=1)
        ops = (command(OP_ADD, size, 3, a=(first, 5), b=(readers[0], 4), n=(readers[0], 0)),
               command(OP_SUB, size, 3, a=(readers[1], 4), b=(first, 5), n=(readers[1], 0)),
               command(OP_MUL, size, 3, a=(first, 5), b=(readers[2], 4), n=(readers[2], 0)))
        for context, word in zip(readers, ops):
            cases.operation(context, word, flags=FLAG_CHECK, tag=1)

    # Port writes into the destination of a command in flight (tag 2)
    size = 16
    modulus = random_modulus(rng, size)
    limit = 2 * modulus
    word = command(OP_MUL, size, 6, a=(2, 1), b=(2, 2), n=(2, 0))
    cases.operation(2, word, random_below(rng, limit), random_below(rng, limit), modulus,
                    flags=FLAG_RESULT, tag=2)
    cases.add(2, command(OP_READ, size, a=(2, 6)), FLAG_NO_ISSUE | FLAG_WRITE_A,
              a=rng.getrandbits(WORD_BITS * words_of(size)), tag=2)

    # Commands of thread 4 while it writes its other slots (tag 3)
    for size in (32, 9, 20):
        modulus = random_modulus(rng, size)
        limit = 2 * modulus
        word = command(OP_MUL, size, 1, a=(4, 2), b=(4, 3), n=(4, 0))
        cases.operation(4, word, random_below(rng, limit), random_below(rng, limit), modulus,
                        flags=FLAG_CHECK, tag=3)
        for slot in (5, 6):
            cases.data(4, slot, size, rng.getrandbits(WORD_BITS * words_of(size)), 3)
        cases.operation(4, command(OP_READ, size, a=(4, 5)), tag=3)
        cases.operation(4, command(OP_READ, size, a=(4, 6)), tag=3)
    return cases


def generate_basic(stages):
    """Small commands for the register and reset runs."""
    rng = random.Random(0xBA51)
    unit = Unit(stages)
    cases = CaseFile("basic", unit)
    for thread in range(THREADS):
        size = 4 + thread
        modulus = random_modulus(rng, size)
        limit = 2 * modulus
        word = command(OP_ADD, size, 3, a=(thread, 1), b=(thread, 2), n=(thread, 0), irq=True)
        cases.operation(thread, word, random_below(rng, limit), random_below(rng, limit),
                        modulus, flags=FLAG_CHECK | FLAG_RESULT, tag=1)
    for thread in range(THREADS):
        size = 12
        modulus = random_modulus(rng, size)
        limit = 2 * modulus
        word = command(OP_MUL, size, 4, a=(thread, 1), b=(thread, 2), n=(thread, 0), irq=True)
        cases.operation(thread, word, random_below(rng, limit), random_below(rng, limit),
                        modulus, flags=FLAG_CHECK | FLAG_RESULT, tag=2)
    size = 32
    modulus = random_modulus(rng, size)
    limit = 2 * modulus
    word = command(OP_MUL, size, 5, a=(1, 1), b=(1, 2), n=(1, 0), irq=True)
    cases.operation(1, word, random_below(rng, limit), random_below(rng, limit), modulus,
                    flags=FLAG_CHECK | FLAG_RESULT, tag=3)
    for thread in range(THREADS):
        cases.data(thread, 6, 32, rng.getrandbits(WORD_BITS * 33), 4)
    return cases


def nonzero_value(rng, count):
    """Operand with no zero word, so that a zero word on return is a gated one."""
    return from_words([rng.getrandbits(WORD_BITS) | 1 for _ in range(count)])


# Gated commands of the grant run: opcode, size, foreign fields, issuer,
# owner of the foreign slots, owners disabled
GRANT_PAIRS = [
    (OP_MUL, 16, "n",   1, 0, False),
    (OP_MUL, 4,  "n",   2, 7, True),
    (OP_MUL, 17, "n",   5, 3, False),
    (OP_MUL, 32, "n",   6, 1, True),
    (OP_MUL, 8,  "a",   3, 4, False),
    (OP_MUL, 8,  "b",   4, 3, True),
    (OP_MUL, 5,  "abn", 7, 6, True),
    (OP_SQR, 8,  "a",   0, 5, False),
    (OP_SQR, 12, "n",   1, 2, True),
    (OP_ADD, 8,  "a",   2, 1, True),
    (OP_ADD, 8,  "b",   5, 0, False),
    (OP_ADD, 10, "n",   7, 4, False),
    (OP_SUB, 8,  "a",   6, 2, False),
    (OP_SUB, 8,  "b",   0, 6, True),
    (OP_SUB, 9,  "n",   3, 5, True),
]

GRANT_OWN_SLOTS = {"a": 1, "b": 2, "n": 0}

# Commands cleared in the load: opcode, size, context, and c of the clear at
# h + c, so that cycles 1 to c - 1 are granted. The MUL's clear follows
# phase 0 of a group and the SUB's phase 1. SQR reads A twice, so its clear
# falls between groups.
GRANT_CLEARS = [
    (OP_MUL, 16, 1, 14),
    (OP_SQR, 12, 5, 10),
    (OP_SUB, 32, 6, 33),
]


def generate_grant(stages):
    """Foreign and disabled sources, reads of every kind, disable and reset in a load."""
    rng = random.Random(0x6A47)
    unit = Unit(stages, grant=True)
    cases = CaseFile("eco_grant", unit)
    measured = FLAG_MEASURE | FLAG_CHECK

    # Each gated command follows its twin, the same command with own sources
    # and zeros in place of the foreign ones (tag 0x10). The gated one is
    # tagged 0x11 with every context enabled and 0x12 with the owner disabled.
    for op, size, foreign, issuer, owner, disabled in GRANT_PAIRS:
        count = words_of(size)
        modulus = random_modulus(rng, size)
        values = {"a": random_below(rng, 2 * modulus), "b": random_below(rng, 2 * modulus),
                  "n": modulus}
        used = [field for field in ("a", "b", "n") if op != OP_SQR or field != "b"]
        own = {field: (issuer, GRANT_OWN_SLOTS[field]) for field in used}
        twin_values = {field: 0 if field in foreign else values[field] for field in used}
        twin = command(op, size, 6, irq=True, **own)
        cases.operation(issuer, twin, flags=measured, tag=0x10, **twin_values)
        gated_sources = {field: (owner if field in foreign else issuer, GRANT_OWN_SLOTS[field])
                         for field in used}
        gated = command(op, size, 6, irq=True, **gated_sources)
        cases.operation(issuer, gated, flags=measured, tag=0x12 if disabled else 0x11,
                        **{field: values[field] for field in used})
        if foreign == "n" and size == 16:
            other = random_modulus(rng, size, "high")
            cases.operation(issuer, gated, flags=measured, tag=0x12,
                            **{field: other if field == "n" else values[field] for field in used})

    # A source in a context whose command is in flight: the writer (tag 0x20)
    # and two readers of its destination (tag 0x21)
    size = 32
    modulus = random_modulus(rng, size)
    word = command(OP_MUL, size, 5, a=(2, 1), b=(2, 2), n=(2, 0), irq=True)
    cases.operation(2, word, random_below(rng, 2 * modulus), random_below(rng, 2 * modulus),
                    modulus, flags=FLAG_CHECK, tag=0x20)
    for reader, op, dst in ((6, OP_ADD, 3), (7, OP_SUB, 4)):
        modulus = random_modulus(rng, size)
        sources = ((2, 5), (reader, 1)) if op == OP_ADD else ((reader, 1), (2, 5))
        word = command(op, size, dst, a=sources[0], b=sources[1], n=(reader, 0), irq=True)
        own = random_below(rng, 2 * modulus)
        values = {"a": own} if op == OP_SUB else {"b": own}
        cases.operation(reader, word, n=modulus, flags=FLAG_CHECK, tag=0x21, **values)

    # READ of slot 6 of every owner by every requester at n = 4: data
    # (tag 0x30), then the READs by requester (tag 0x31)
    size = 4
    for owner in range(THREADS):
        cases.data(owner, 6, size, nonzero_value(rng, words_of(size)), 0x30)
    for requester in range(THREADS):
        for owner in range(THREADS):
            cases.operation(requester, command(OP_READ, size, a=(owner, 6)), tag=0x31)

    # READ of context 3 for the disable sweep (tag 0x40)
    size = 16
    cases.data(3, 4, size, nonzero_value(rng, words_of(size)), 0x40)
    cases.operation(3, command(OP_READ, size, a=(3, 4)), tag=0x40)

    # MUL of context 4 for disables in and after its load, and an ADD queued
    # while the context is disabled (tag 0x41)
    size = 32
    modulus = random_modulus(rng, size)
    word = command(OP_MUL, size, 6, a=(4, 1), b=(4, 2), n=(4, 0), irq=True)
    cases.operation(4, word, random_below(rng, 2 * modulus), random_below(rng, 2 * modulus),
                    modulus, flags=measured, tag=0x41)
    word = command(OP_ADD, size, 5, a=(4, 1), b=(4, 2), n=(4, 0), irq=True)
    cases.operation(4, word, flags=FLAG_CHECK, tag=0x41)

    # Core reset in the load of a MUL of context 2: its destination holds a
    # pattern that must survive (tag 0x42), the MUL is not run by the model
    size = 32
    count = words_of(size)
    modulus = random_modulus(rng, size)
    cases.data(2, 6, size, nonzero_value(rng, count), 0x42)
    sources = {"a": random_below(rng, 2 * modulus), "b": random_below(rng, 2 * modulus),
               "n": modulus}
    word = command(OP_MUL, size, 6, a=(2, 1), b=(2, 2), n=(2, 0), irq=True)
    for field in ("a", "b", "n"):
        unit.write_slot(2, GRANT_OWN_SLOTS[field], sources[field], count)
    cases.add(2, word, FLAG_WRITE_A | FLAG_WRITE_B | FLAG_WRITE_N, tag=0x42, **sources)

    # Own and foreign READ of that A operand (tags 0x43 and 0x44)
    cases.operation(2, command(OP_READ, size, a=(2, 1)), tag=0x43)
    cases.operation(5, command(OP_READ, size, a=(2, 1)), tag=0x44)
    cases.operation(0, command(OP_READ, size, a=(2, 1)), tag=0x44)

    # Commands with CTX_ENABLE written in the load, each after its twin (tag
    # 0x50), whose sources hold 0 in place of every word that reads as 0
    def load_pair(context, word, sources, granted, tag):
        fields = decode(word)
        count = words_of(fields["size"])
        gated = granted_load(fields["size"], sources, granted, fields["op"])
        result = cases.operation(context, word, flags=measured, tag=0x50, **gated)
        for field, value in sources.items():
            unit.write_slot(context, GRANT_OWN_SLOTS[field], value, count)
        unit.write_slot(context, 6, result, count)
        flags = FLAG_CHECK | FLAG_RESULT | (FLAG_UNDEFINED if result is None else 0)
        for field, flag in (("a", FLAG_WRITE_A), ("b", FLAG_WRITE_B), ("n", FLAG_WRITE_N)):
            if field in sources:
                flags |= flag
        cases.add(context, word, flags, result=result, tag=tag, **sources)

    # ADD of each context. Tag 0x51 is released by setting the context's bit
    # and cleared by the next write at h + 46. Tag 0x52 is cleared at h and
    # written again at h + 48 with the bit still 0, so no word is granted.
    size = 32
    for context in range(THREADS):
        modulus = random_modulus(rng, size)
        sources = {"a": random_below(rng, 2 * modulus), "b": random_below(rng, 2 * modulus),
                   "n": modulus}
        word = command(OP_ADD, size, 6, a=(context, 1), b=(context, 2), n=(context, 0), irq=True)
        for tag, granted in ((0x51, range(1, 46)), (0x52, ())):
            load_pair(context, word, sources, granted, tag)

    # MUL, SQR and SUB cleared in the load at h + c (tag 0x53)
    for op, size, context, clear in GRANT_CLEARS:
        modulus = random_modulus(rng, size)
        sources = {"a": random_below(rng, 2 * modulus), "b": random_below(rng, 2 * modulus),
                   "n": modulus}
        if op == OP_SQR:
            del sources["b"]
        word = command(op, size, 6, irq=True,
                       **{field: (context, GRANT_OWN_SLOTS[field]) for field in sources})
        load_pair(context, word, sources, range(1, clear), 0x53)
    return cases


GENERATORS = [generate_sizes, generate_addsub, generate_workload, generate_shared,
              generate_queue, generate_errors, generate_hazards, generate_basic]

# Case files of mau_eco, made with the read grant
ECO_GENERATORS = [partial(generate_sizes, grant=True), partial(generate_shared, grant=True),
                  partial(generate_hazards, grant=True), generate_grant]

# ==========================================================================
# Self-test
# ==========================================================================


def self_test(stages_list, fault):
    rng = random.Random(0x7E57)
    failures = 0
    checks = 0

    def check(condition, text):
        nonlocal failures, checks
        checks += 1
        if not condition:
            failures += 1
            if failures <= 10:
                print("FAIL %s" % text)

    # Montgomery product against pow() and the modular inverse
    for stages in stages_list:
        for size in range(SIZE_MIN, SIZE_MAX + 1):
            for trial in range(6):
                kind = ("random", "min", "max", "high")[trial % 4]
                modulus = random_modulus(rng, size, kind)
                a = random_below(rng, 2 * modulus)
                b = random_below(rng, 2 * modulus)
                if trial == 4:
                    a = b = 2 * modulus - 1
                a_model = a
                if fault and stages == stages_list[0] and size == 16 and trial == 0:
                    a_model ^= 1
                    fault = False
                    print("note: operand A of S=%d n=16 trial 0 flipped on purpose" % stages)
                result = montgomery(a_model, b, modulus, size, stages)
                r = radix(size, stages)
                expected = a * b * pow(r, -1, modulus) % modulus
                b_check = random_below(rng, 2 * modulus)
                text = "S=%d n=%d %s" % (stages, size, kind)
                check(r > 4 * modulus, text + ": R > 4N")
                check(result < 2 * modulus, text + ": result below 2N")
                check(result % modulus == expected, text + ": A B R^-1 mod N")
                check((result * r - a * b) % modulus == 0, text + ": T R - A B divisible by N")
                check(n_prime(modulus) * modulus % (1 << 16) == (1 << 16) - 1, text + ": n'")
                square = montgomery(b_check, b_check, modulus, size, stages)
                check(square % modulus == b_check * b_check * pow(r, -1, modulus) % modulus,
                      text + ": square")

    # ADD and SUB: congruence and range
    for size in range(SIZE_MIN, SIZE_MAX + 1):
        modulus = random_modulus(rng, size)
        for a, b in ((0, 0), (2 * modulus - 1, 2 * modulus - 1), (modulus, modulus),
                     (1, 2 * modulus - 1), (random_below(rng, 2 * modulus),
                                            random_below(rng, 2 * modulus))):
            total = modular_add(a, b, modulus, size)
            difference = modular_sub(a, b, modulus, size)
            check(total < 2 * modulus and (total - a - b) % modulus == 0, "ADD n=%d" % size)
            check(difference < 2 * modulus and (difference - a + b) % modulus == 0,
                  "SUB n=%d" % size)

    # Small case of the subtract rule
    check(modular_sub(20, 3, 11, SIZE_MIN) == 17, "SUB 20 - 3 mod 11")
    check(modular_sub(3, 20, 11, SIZE_MIN) == 5, "SUB 3 - 20 mod 11")
    check(modular_add(20, 3, 11, SIZE_MIN) == 1, "ADD 20 + 3 mod 11")
    check(modular_add(3, 4, 11, SIZE_MIN) == 7, "ADD 3 + 4 mod 11")

    # Cycle count table
    for op, size, stages, count in ((OP_MUL, 16, 1, 1144), (OP_MUL, 32, 1, 4320),
                                    (OP_MUL, 16, 2, 603), (OP_MUL, 32, 2, 2211),
                                    (OP_MUL, 4, 2, 101), (OP_MUL, 16, 3, 419),
                                    (OP_MUL, 32, 3, 1488), (OP_ADD, 16, 1, 76),
                                    (OP_ADD, 16, 2, 79), (OP_ADD, 4, 2, 37),
                                    (OP_ADD, 32, 3, 138)):
        check(cycles(op, size, stages) == count,
              "%s n=%d S=%d: %d cycles" % (OP_NAME[op], size, stages, count))

    # Command fields and the unit model
    unit = Unit()
    unit.port_write(1, 240, 0)
    check(unit.error == 1 << (ERROR_RSV + 1), "reserved address sets ERROR.RSV")
    for _ in range(QUEUE_DEPTH + 1):
        unit.port_write(1, ADDR_COMMAND, command(OP_READ, 4, a=(1, 0)))
    check(unit.error >> ERROR_OVF & 0xFF == 0x02, "fifth command sets ERROR.OVF")
    unit.port_write(1, ADDR_COMMAND, command(OP_MUL, 4, dst=7))
    check(unit.error >> ERROR_ILL & 0xFF == 0x02, "slot 7 destination sets ERROR.ILL")
    check(command_is_legal(command(OP_READ, 4, dst=7, b=(0, 7), n=(0, 7))),
          "slot 7 in unused fields is legal")
    unit.last_context = 5
    for context in range(THREADS):
        unit.port_write(context, ADDR_COMMAND, command(OP_READ, 4, a=(context, 0)))
    unit.ctx_enable = 0xFF
    unit.queues[1].clear()
    unit.port_write(1, ADDR_COMMAND, command(OP_READ, 4, a=(1, 0), irq=True))
    unit.run()
    check(unit.order == [6, 7, 0, 1, 2, 3, 4, 5], "round-robin order after context 5")
    check(unit.irq_pending == 0x02, "IRQ_PENDING set by a command with IRQ")
    check(unit.irq() == 0, "irq low with IRQ_ENABLE clear")
    unit.irq_enable = 0x03
    check(unit.irq() == 0x02, "irq is IRQ_PENDING AND IRQ_ENABLE")
    check(unit.ctx_status(1) == 0x0100, "CTX_STATUS of context 1 after one command")

    # Read grant of mau_eco: foreign sources read as zeros
    for grant in (False, True):
        unit = Unit(grant=grant)
        size = 6
        count = words_of(size)
        modulus = random_modulus(rng, size)
        a, b = random_below(rng, 2 * modulus), random_below(rng, 2 * modulus)
        for context in (1, 2):
            unit.write_slot(context, 0, modulus, count)
            unit.write_slot(context, 1, a, count)
            unit.write_slot(context, 2, b, count)
        unit.ctx_enable = 0x02
        for word in (command(OP_ADD, size, 3, a=(1, 1), b=(2, 2), n=(1, 0)),
                     command(OP_SUB, size, 4, a=(2, 1), b=(1, 2), n=(1, 0)),
                     command(OP_MUL, size, 5, a=(1, 1), b=(1, 2), n=(2, 0)),
                     command(OP_SQR, size, 6, a=(2, 1), n=(1, 0)),
                     command(OP_READ, size, a=(2, 1)),
                     command(OP_READ, size, a=(1, 1))):
            unit.port_write(1, ADDR_COMMAND, word)
            unit.run()
        text = "grant %s: " % ("on" if grant else "off")
        frozen = operate(OP_MUL, a, b, modulus, size, DEFAULT_STAGES)
        check(unit.slot_value(1, 3, count) == modular_add(a, 0 if grant else b, modulus, size),
              text + "ADD with foreign B")
        check(unit.slot_value(1, 4, count) == modular_sub(0 if grant else a, b, modulus, size),
              text + "SUB with foreign A")
        check(unit.slot_value(1, 5, count) == (None if grant else frozen),
              text + "MUL with foreign N")
        check(unit.slot_value(1, 6, count) == (0 if grant else montgomery(a, a, modulus, size,
                                                                          DEFAULT_STAGES)),
              text + "SQR with foreign A")
        check(unit.responses[1] == [0] * count * grant + to_words(a, count) * (2 - grant),
              text + "foreign and own READ")
        check(unit.completed[1] == 6 and unit.error == 0, text + "completed, ERROR clear")

    # Load order of the grant: N[0] and A[1] first, then A[0] and B[1]
    size = 4
    modulus = random_modulus(rng, size)
    sources = {"a": random_below(rng, 2 * modulus), "b": random_below(rng, 2 * modulus),
               "n": modulus}
    cycles_of_load = len(load_cycles(size))
    check(cycles_of_load == 9, "load of n=4 samples in 9 cycles")
    check(granted_load(size, sources, range(1, cycles_of_load + 1)) == sources,
          "every cycle granted keeps the sources")
    count = words_of(size)
    full = {field: to_words(value, count) for field, value in sources.items()}
    kept = {field: to_words(value, count)
            for field, value in granted_load(size, sources, (1, 2)).items()}
    check(kept == {"n": full["n"][:1] + [0] * 4, "a": full["a"][:2] + [0] * 3,
                   "b": [0, full["b"][1], 0, 0, 0]},
          "cycles 1 and 2 keep N[0], A[1], A[0] and B[1]")
    square = {"a": sources["a"], "n": modulus}
    kept = granted_load(size, square, range(1, 4), OP_SQR)
    check(kept == {field: from_words(full[field][:2] + [0] * 3) for field in square},
          "SQR cleared after group 0 keeps words 0 and 1 of A and N")
    try:
        granted_load(size, square, (1,), OP_SQR)
        split = False
    except ValueError:
        split = True
    check(split, "SQR cleared inside a group has no twin")

    print("%d checks, %d failed" % (checks, failures))
    return failures == 0


def print_cycles():
    print("%4s %4s %8s %8s %8s %8s" % ("n", "S", "MUL", "ADD", "P", "L(S)"))
    for stages in (1, 2, 3):
        for size in range(SIZE_MIN, SIZE_MAX + 1):
            print("%4d %4d %8d %8d %8d %8d" % (size, stages, cycles(OP_MUL, size, stages),
                                              cycles(OP_ADD, size, stages),
                                              digit_count(size, stages) // stages,
                                              chain_latency(stages)))

# ==========================================================================
# Command line
# ==========================================================================


def main():
    parser = argparse.ArgumentParser(description="Backing-MAU reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against pow()")
    parser.add_argument("--inject-fault", action="store_true",
                        help="flip one operand in the self-test, which must then fail")
    parser.add_argument("--write", metavar="DIRECTORY", help="write the bench case files")
    parser.add_argument("--stages", type=int, default=DEFAULT_STAGES, choices=(1, 2, 3))
    parser.add_argument("--cycles", action="store_true", help="print the cycle count table")
    args = parser.parse_args()

    if args.self_test:
        passed = self_test([args.stages] + [s for s in (1, 2, 3) if s != args.stages],
                           args.inject_fault)
        print("SELF-TEST %s" % ("PASS" if passed else "FAIL"))
        return 0 if passed else 1
    if args.cycles:
        print_cycles()
        return 0
    if args.write:
        os.makedirs(args.write, exist_ok=True)
        generator = "python3 model/mau_model.py --write tests/cases"
        if args.stages != DEFAULT_STAGES:
            generator += " --stages %d" % args.stages
        for function in GENERATORS + ECO_GENERATORS:
            cases = function(args.stages)
            path = cases.write(args.write, args.stages, generator)
            print("%-28s %5d records %7d words" % (path, cases.count, len(cases.words)))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
