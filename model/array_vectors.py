#!/usr/bin/env python3
# ==========================================================================
# array_vectors.py
# Test vectors for the Montgomery array unit testbench
# ==========================================================================
"""Writes tests/cases/array_vectors.hex for tb/unit/mau_array_tb.sv.

The file is generated: rerun this script instead of editing it. It holds
one 64-bit word a line in hex. Line 0 is the number of cases, and each case
follows as one record:

    control       op in bits 2:0 (0 MUL, 1 SQR, 2 ADD, 3 SUB), n in bits 13:8
    nprime        -N^-1 mod 2^16
    A, B, N       e = n + 1 words each, word 0 first
    result        e words, for MUL and SQR once for each S = 1, 2, 3

MUL and SQR results are the exact value that digit-serial Montgomery
multiplication without final subtraction leaves, so they depend on S
through R = 2^(16 D). ADD and SUB results do not depend on S, and are
given once.
"""

import argparse
import random
from pathlib import Path

DIGIT = 16
WORD = 64
OPS = {"MUL": 0, "SQR": 1, "ADD": 2, "SUB": 3}


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def digits_for(n, stages):
    """D, the digit count: 4n + 1 rounded up to a multiple of S."""
    return -(-(4 * n + 1) // stages) * stages


def nprime_of(modulus):
    return (-pow(modulus, -1, 1 << DIGIT)) % (1 << DIGIT)


def montgomery(a, b, modulus, n, stages):
    nprime = nprime_of(modulus)
    mask = (1 << DIGIT) - 1
    total = 0
    for i in range(digits_for(n, stages)):
        digit = (b >> (DIGIT * i)) & mask
        quotient = (((total & mask) + (a & mask) * digit) * nprime) & mask
        total = (total + a * digit + modulus * quotient) >> DIGIT
    radix = 1 << (DIGIT * digits_for(n, stages))
    assert total < 2 * modulus
    assert total % modulus == a * b * pow(radix, -1, modulus) % modulus
    return total


def add(a, b, modulus):
    total = a + b - 2 * modulus
    return a + b if total < 0 else total


def sub(a, b, modulus):
    total = a - b
    return total + 2 * modulus if total < 0 else total


def result_of(op, a, b, modulus, n, stages):
    if op in ("MUL", "SQR"):
        return montgomery(a, b, modulus, n, stages)
    if op == "ADD":
        return add(a, b, modulus)
    return sub(a, b, modulus)


# --------------------------------------------------------------------------
# Operands
# --------------------------------------------------------------------------

def modulus_for(n, kind, rng):
    low = 1 << (WORD * (n - 1))
    high = 1 << (WORD * n)
    if kind == "top":
        value = rng.randrange(high // 2, high)
    elif kind == "small":
        value = low + rng.randrange(low)
    elif kind == "ones":
        value = high - 1
    else:
        value = low + 1
    return value | 1


def ones_below(limit):
    """Largest value of whole all-ones words below limit."""
    words = 0
    while (1 << (WORD * (words + 1))) - 1 < limit:
        words += 1
    return (1 << (WORD * words)) - 1


def operand_sets(modulus, rng):
    bound = 2 * modulus
    ones = ones_below(bound)

    def rand():
        return rng.randrange(bound)

    mul = [
        (0, rand()), (1, rand()), (modulus - 1, modulus - 1), (modulus, rand()),
        (bound - 1, bound - 1), (ones, ones), (rand(), bound - 1), (rand(), rand()),
    ]
    sqr = [0, 1, modulus - 1, modulus, bound - 1, ones, rand()]

    low = rng.randrange(modulus)
    high = modulus + rng.randrange(modulus)
    add_pairs = [
        (low, high), (high, high), (high, low),
        (low, bound - 1 - low), (low, bound - low), (low + 1, bound - low),
        (0, 0), (bound - 1, bound - 1), (0, bound - 1),
    ]
    sub_pairs = [
        (low, high), (high, high), (high, low),
        (0, bound - 1), (bound - 1, 0), (0, 0),
        (modulus, modulus - 1), (modulus - 1, modulus), (rand(), rand()),
    ]
    return mul, sqr, add_pairs, sub_pairs


def cases_for(n, rng):
    kinds = ["top", "small", "ones", "least"]
    modulus = modulus_for(n, kinds[n % 4], rng)
    mul, sqr, add_pairs, sub_pairs = operand_sets(modulus, rng)
    for a, b in mul:
        yield "MUL", a, b, modulus
    for a in sqr:
        yield "SQR", a, a, modulus
    for a, b in add_pairs:
        yield "ADD", a, b, modulus
    for a, b in sub_pairs:
        yield "SUB", a, b, modulus


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

def words_of(value, count):
    assert value < 1 << (WORD * count)
    return [(value >> (WORD * i)) & ((1 << WORD) - 1) for i in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases" / "array_vectors.hex")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    records = []
    for n in range(4, 33):
        words = n + 1
        for op, a, b, modulus in cases_for(n, rng):
            record = [OPS[op] | (n << 8), nprime_of(modulus)]
            for value in (a, b, modulus):
                record += words_of(value, words)
            for stages in ((1, 2, 3) if op in ("MUL", "SQR") else (1,)):
                record += words_of(result_of(op, a, b, modulus, n, stages), words)
            records.append(record)

    lines = [f"{len(records):016x}"]
    for record in records:
        lines += [f"{word:016x}" for word in record]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(records)} cases")


if __name__ == "__main__":
    main()
