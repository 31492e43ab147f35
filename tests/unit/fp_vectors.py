#!/usr/bin/env python3
"""Writes operand pairs and expected fp_mul and fp_add results, one hex line each: a b product sum."""
import argparse
import random

from fp_reference import fp_add, fp_mul


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def fraction_with_zeros(rng):
    # trailing zeros make exact ties likely
    zeros = rng.randint(0, 23)
    return (rng.getrandbits(23) >> zeros) << zeros


def special(rng):
    choice = rng.randrange(12)
    sign = rng.getrandbits(1)
    if choice == 0:
        return pack(sign, 0, 0)
    if choice == 1:
        return pack(sign, 0, rng.getrandbits(23) | 1)
    if choice == 2:
        return pack(sign, 0xFF, 0)
    if choice == 3:
        return pack(sign, 0xFF, rng.getrandbits(23) | 1)
    if choice == 4:
        return pack(sign, 1, rng.choice([0, 1, 0x7FFFFF, rng.getrandbits(23)]))
    if choice == 5:
        return pack(sign, 254, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
    if choice == 6:
        return pack(sign, 127, rng.choice([0, 1, 0x7FFFFF, 0x400000]))
    if choice == 7:
        return pack(sign, 0, 0x7FFFFF)
    return pack(sign, rng.randint(1, 254), fraction_with_zeros(rng))


def mul_pair(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32)
    if kind == 1:
        return special(rng), rng.choice([special(rng), rng.getrandbits(32)])
    exp_a = rng.randint(1, 254)
    if kind == 2:
        # product near the flush boundary
        exp_b = max(1, min(254, 127 - exp_a + 1 + rng.randint(-3, 2)))
    elif kind == 3:
        # product near overflow
        exp_b = max(1, min(254, 254 + 127 - exp_a + rng.randint(-2, 2)))
    else:
        exp_b = rng.randint(1, 254)
    frac_a = rng.choice([fraction_with_zeros(rng), 0x7FFFFF, rng.getrandbits(23)])
    frac_b = rng.choice([fraction_with_zeros(rng), 0x7FFFFF - rng.randint(0, 3), rng.getrandbits(23)])
    return pack(rng.getrandbits(1), exp_a, frac_a), pack(rng.getrandbits(1), exp_b, frac_b)


def add_pair(rng):
    kind = rng.randrange(7)
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32)
    if kind == 1:
        return special(rng), rng.choice([special(rng), rng.getrandbits(32)])
    sign = rng.getrandbits(1)
    if kind == 2:
        # cancellation, a few ulps apart
        a = pack(sign, rng.randint(1, 254), rng.getrandbits(23))
        b = (a ^ 0x80000000) + rng.randint(-3, 3)
        return a, b & 0xFFFFFFFF
    if kind == 3:
        # near the flush boundary
        return (pack(sign, rng.randint(1, 4), rng.getrandbits(23)),
                pack(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23)))
    if kind == 4:
        # alignment distances around the guard, round and sticky positions
        exp_a = rng.randint(30, 254)
        exp_b = exp_a - rng.randint(0, 30)
        return (pack(sign, exp_a, fraction_with_zeros(rng)),
                pack(rng.getrandbits(1), exp_b, fraction_with_zeros(rng)))
    if kind == 5:
        # near overflow
        return (pack(sign, rng.randint(252, 254), rng.getrandbits(23) | 0x700000),
                pack(sign, rng.randint(250, 254), rng.getrandbits(23)))
    exp_a = rng.randint(1, 254)
    return (pack(sign, exp_a, rng.getrandbits(23)),
            pack(rng.getrandbits(1), max(1, min(254, exp_a + rng.randint(-2, 2))), rng.getrandbits(23)))


DIRECTED = [
    (0x3F800000, 0x3F800000), (0x00000000, 0x80000000), (0x80000000, 0x80000000),
    (0x7F800000, 0x00000000), (0x7F800000, 0xFF800000), (0x7F800000, 0x7F800000),
    (0x7FC00001, 0x3F800000), (0xFFFFFFFF, 0x00000000), (0x00000001, 0x3F800000),
    (0x807FFFFF, 0x80000000), (0x00800000, 0x3F000000), (0x00800000, 0x3F7FFFFF),
    (0x00FFFFFF, 0x3F000000), (0x7F7FFFFF, 0x40000000), (0x7F7FFFFF, 0x7F7FFFFF),
    (0x7F7FFFFF, 0x3F800001), (0x3F800001, 0xBF800000), (0x4B800000, 0xCB800000),
    (0x4B800000, 0x3F800000), (0x3F800000, 0x33800000), (0x3F800000, 0x33800001),
    (0x3F800001, 0x33800000), (0x00800001, 0x80800000), (0x00C00000, 0x80A00000),
    (0x3FFFFFFF, 0x3FFFFFFF), (0x1F800000, 0x1F800000), (0x1FFFFFFF, 0x20000001),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    pairs = list(DIRECTED) + [(b, a) for a, b in DIRECTED]
    while len(pairs) < args.count:
        pairs.append(mul_pair(rng) if len(pairs) % 2 else add_pair(rng))
    with open(args.output, "w") as handle:
        handle.write(f"// fp_vectors.py --seed {args.seed} --count {args.count}\n")
        for a, b in pairs:
            handle.write(f"{a:08x} {b:08x} {fp_mul(a, b):08x} {fp_add(a, b):08x}\n")


if __name__ == "__main__":
    main()
