#!/usr/bin/env python3
"""Write the testbench vectors in tests/cases from the reference model."""

import argparse
import random
from pathlib import Path

from fp32 import INF, QNAN, SIGN, nonfinite
from spmm import SLOTS, Descriptor, Nonzero, expected, nonfinite_rows, pack_nonfinite, run

GENERATOR = 'model/gen_cases.py'
CASES_DIR = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
MAX_GAP = 255
LANES = 2


# values

def power(exponent, sign=0):
    return sign << 31 | (127 + exponent) << 23


def normal(rng, low=-6, high=6):
    return rng.getrandbits(1) << 31 | (127 + rng.randint(low, high)) << 23 | rng.getrandbits(23)


def special(rng):
    sign = rng.getrandbits(1) << 31
    choices = [
        sign,
        sign | rng.randint(1, 0x7FFFFF),
        sign | 0x00800000,
        sign | 0x7F7FFFFF,
        sign | power(rng.randint(-126, -100)) | rng.getrandbits(23),
        sign | power(rng.randint(100, 127)) | rng.getrandbits(23),
        sign | INF,
        QNAN,
        0xFFFFFFFF,
        0x7F800001,
    ]
    return rng.choice(choices)


def value(rng, special_rate=0.0):
    return special(rng) if rng.random() < special_rate else normal(rng)


def integer(number):
    """Bits of a small integer, exact in binary32."""
    if number == 0:
        return 0
    sign = int(number < 0)
    magnitude = abs(number)
    exponent = magnitude.bit_length() - 1
    return sign << 31 | (127 + exponent) << 23 | ((magnitude << (23 - exponent)) & 0x7FFFFF)


# x tile

def fill_word(rng, lanes, lane_values):
    """Fill beat with junk above the lanes in use, which the block must not read."""
    word = rng.getrandbits(128 - 32 * lanes) << (32 * lanes)
    for lane, bits in enumerate(lane_values):
        word |= bits << (32 * lane)
    return word


def tile_lanes(lane_values, lanes):
    """The lanes of an x row that a build of the given LANES holds."""
    # A row that is non-finite in lane 1 alone would give finite results at one lane, and the
    # testbench takes every probe and burst of the nonfinite and interrupts cases as an event.
    # At one lane that value moves to lane 0.
    if lanes == 1 and not nonfinite(lane_values[0]) and nonfinite(lane_values[1]):
        return [lane_values[1]]
    return list(lane_values[:lanes])


def random_tile(rng, rows, lanes, special_rows=0):
    values = [[normal(rng, -3, 3) for _ in range(lanes)] for _ in range(rows)]
    for row in rng.sample(range(rows), special_rows):
        lane = rng.randrange(lanes)
        values[row][lane] = rng.choice([0, SIGN, rng.randint(1, 0x7FFFFF), power(-120), power(90)])
    return [fill_word(rng, lanes, lane_values) for lane_values in values]


# rows to chunks

def expand(gap, entries):
    """Nonzeros of one row, with a gap above 255 rows padded by zero values as the streamer does."""
    nonzeros = []
    while gap > MAX_GAP:
        nonzeros.append(Nonzero(0, 0, MAX_GAP))
        gap -= MAX_GAP
    for position, (bits, column) in enumerate(entries):
        nonzeros.append(Nonzero(bits, column, gap if position == 0 else 0))
    return nonzeros


def chunked(nonzeros):
    while len(nonzeros) % 4:
        nonzeros.append(Nonzero(0, 0, 0))
    return [tuple(nonzeros[start:start + 4]) for start in range(0, len(nonzeros), 4)]


def build_pass(count, make_row, merge_safe):
    """Exactly count chunks of rows from make_row(first), cut at the end."""
    nonzeros = []
    first = True
    while len(nonzeros) < 4 * count:
        gap, entries = make_row(first)

        # A first chunk with no flag beyond slot 0 gives the same beats whether the block merges
        # it with the pass end or sends a token, so the expected beats do not depend on timing.
        if first and merge_safe:
            gap = min(gap, MAX_GAP)
            while len(entries) < 4:
                entries = entries + entries[:4 - len(entries)]
        nonzeros.extend(expand(gap, entries))
        first = False
    return chunked(nonzeros[:4 * count])


def row_maker(rng, columns, lengths, special_rate=0.0, pad_rate=0.0):
    """Rows of realistic shape: mostly adjacent, some wider gaps, a few padded ones."""
    def make_row(first):
        draw = rng.random()
        if first:
            gap = rng.choice([0, 0, 0, 1, rng.randint(2, 255)])
        elif draw < pad_rate:
            gap = rng.randint(256, 800)
        elif draw < 0.2:
            gap = rng.randint(2, 40)
        else:
            gap = 1
        length = lengths(rng)
        picks = sorted(rng.sample(range(columns), min(length, columns)))
        picks += [rng.randrange(columns) for _ in range(length - len(picks))]
        return gap, [(value(rng, special_rate), column) for column in picks]
    return make_row


def short_skewed(rng, longest=40):
    draw = rng.random()
    if draw < 0.45:
        return rng.randint(1, 4)
    if draw < 0.85:
        return rng.randint(5, 16)
    return rng.randint(17, longest)


def moderate(rng):
    return min(30, max(2, int(rng.expovariate(1 / 9)) + 1))


def with_singles(share, lengths):
    """Row lengths with a given share of one-nonzero rows, which make chunks close three or four rows."""
    def draw(rng):
        return 1 if rng.random() < share else lengths(rng)
    return draw


# cases

def case_workload(rng, lanes):
    # Rows of two or more nonzeros and no padded gaps, so no chunk closes more than two rows and
    # every chunk fits one result beat at two lanes.
    fill = random_tile(rng, 256, lanes)
    make_row = row_maker(rng, 256, moderate)
    descriptors = []
    chunks = []
    for number, length in enumerate([160, 420, 75, 610, 300, 512, 96, 330]):
        start_row = 0x1000 * number + rng.randrange(0x800)
        descriptors.append(Descriptor(length, start_row, 256 if number == 0 else 0))
        chunks += build_pass(length, make_row, merge_safe=number > 0)
    return descriptors, chunks, fill


def case_random(rng, lanes):
    lengths = with_singles(0.45, short_skewed)
    fill = []
    descriptors = []
    chunks = []
    plan = [(150, 256), (120, 0), (200, 100), (90, 0), (240, 37)]
    for number, (length, load_rows) in enumerate(plan):
        if load_rows:
            fill += random_tile(rng, load_rows, lanes, special_rows=2)
        start_row = rng.randrange(1 << 24)
        if number == 3:
            start_row = (1 << 24) - 40
        descriptors.append(Descriptor(length, start_row, load_rows))
        make_row = row_maker(rng, 256, lengths, special_rate=0.01, pad_rate=0.01)
        chunks += build_pass(length, make_row, merge_safe=load_rows == 0)
    return descriptors, chunks, fill


def case_longrows(rng, lanes):
    one = integer(1)

    # Lane L of the first 32 rows is 2^L times lane 0, so every lane cancels the same way.
    structured = [one] * 16 + [power(exponent) for exponent in range(-8, 8)]
    tile = [[bits + (lane << 23) for lane in range(lanes)] for bits in structured]
    tile += [[normal(rng, -3, 3) for _ in range(lanes)] for _ in range(224)]
    fill = [fill_word(rng, lanes, lane_values) for lane_values in tile]
    descriptors = []
    chunks = []

    # one row of contributions 2^24, 1, 1, -2^24, closed at slot 0 and at slot 2
    zero = Nonzero(0, 0, 0)
    for closing_slot in (0, 2):
        row = [(Nonzero(power(24), 0, 0), zero, zero, zero),
               (Nonzero(one, 1, 0), zero, zero, zero),
               (Nonzero(one, 2, 0), zero, zero, zero),
               (Nonzero(power(24, 1), 3, 0), zero, zero, zero)]
        tail = [Nonzero(integer(3), 4, 0)] * closing_slot + [Nonzero(integer(5), 5, 1)]
        tail += [Nonzero(integer(7), 6, 0)] * (3 - closing_slot)
        chunks += row + [tuple(tail)]
        descriptors.append(Descriptor(5, 0x400 * (closing_slot + 1), 256 if not descriptors else 0))

    def long_row(first):
        length = rng.randint(5, 45)
        big = power(rng.choice([24, 25, 30, 40]), rng.getrandbits(1))
        style = rng.random()
        if style < 0.4:
            entries = [(integer(rng.randint(-8, 8) or 1), rng.randrange(16)) for _ in range(length)]
            entries[0] = (big, rng.randrange(16))
            entries[-1] = (big ^ SIGN, rng.randrange(16))
        elif style < 0.7:
            entries = [(integer(rng.choice([1, 1, 2, -1, 3])), rng.randrange(16)) for _ in range(length)]
            for position in range(0, length, 4):
                step = position // 4
                if step % 4 == 0:
                    entries[position] = (big, rng.randrange(16))
                elif step % 4 == 3:
                    entries[position] = (big ^ SIGN, rng.randrange(16))
        else:
            entries = [(normal(rng), rng.randrange(256)) for _ in range(length)]
            first_big, second_big = sorted(rng.sample(range(length), 2))
            entries[first_big] = (big, rng.randrange(16))
            entries[second_big] = (big ^ SIGN, rng.randrange(16))
        gap = 0 if first else rng.choice([1, 1, 1, 2, 7])
        return gap, entries

    for length in (300, 250, 200):
        descriptors.append(Descriptor(length, rng.randrange(1 << 20), 0))
        chunks += build_pass(length, long_row, merge_safe=True)
    return descriptors, chunks, fill


FLAG_TILE = [
    integer(1), integer(-1), integer(2), power(-1),
    0, SIGN, INF, INF | SIGN,
    QNAN, 0xFFC12345, 0x00000001, 0x807FFFFF,
    0x00800000, 0x7F7FFFFF, power(-70), power(70),
    power(100), power(-100, 1), power(-64) | 0x7FFFFE, power(-63),
]


def case_flags(rng, lanes):
    # Odd lanes see the corner rows with the sign flipped, which turns each signed-zero case around.
    corners = FLAG_TILE + [integer(1)] * (32 - len(FLAG_TILE))
    tile = [[bits ^ (SIGN if lane % 2 else 0) for lane in range(lanes)] for bits in corners]
    tile += [[normal(rng, -3, 3) for _ in range(lanes)] for _ in range(256 - len(tile))]
    fill = [fill_word(rng, lanes, lane_values) for lane_values in tile]
    ones = [0] + list(range(20, 32))
    descriptors = []
    chunks = []

    def pattern_chunk(pattern, first=False):
        nonzeros = []
        for slot in range(4):
            flagged = pattern >> slot & 1
            increment = rng.choice([1, 1, 2, 3, 255]) if flagged else 0
            if first and slot == 0:
                increment = rng.choice([0, 0, 1])
            if rng.random() < 0.7:
                bits, column = integer(rng.randint(-9, 9)), rng.choice(ones)
            else:
                bits, column = normal(rng), rng.randrange(32, 256)
            nonzeros.append(Nonzero(bits, column, increment))
        return tuple(nonzeros)

    # every pattern behind carries of 0, 1, 3 and 6 whole chunks
    section = [pattern_chunk(0b0001, first=True)]
    for pattern in range(16):
        for depth in (0, 1, 3, 6):
            section.append(pattern_chunk(rng.choice([0b0010, 0b0100, 0b1000, 0b0101])))
            section += [pattern_chunk(0) for _ in range(depth)]
            section.append(pattern_chunk(pattern))
    descriptors.append(Descriptor(len(section), 0x100, 256))
    chunks += section

    # patterns with slot 0 set on a first chunk with no row open, after a load or a load-only descriptor
    for number, pattern in enumerate(range(1, 16, 2)):
        reload_rows = rng.randint(1, 24)
        fill += fill[:reload_rows]
        start_row = 0x2000 + 0x40 * number
        if number % 2:
            descriptors += [Descriptor(0, 0, reload_rows), Descriptor(3, start_row, 0)]
        else:
            descriptors.append(Descriptor(3, start_row, reload_rows))
        chunks += [pattern_chunk(pattern, first=True), pattern_chunk(rng.randrange(16)),
                   pattern_chunk(rng.randrange(16))]

    # arithmetic corners, one row each
    one, minus_one = integer(1), integer(-1)
    corner_rows = [
        [(QNAN, 0)], [(one, 8)], [(minus_one, 9)], [(0x7FA00000, 0), (one, 0)],
        [(INF, 4)], [(0, 6)], [(SIGN, 7)], [(one, 6), (one, 7)], [(INF, 0), (one, 0)],
        [(one, 7), (integer(5), 0)],
        [(SIGN, 0)], [(SIGN, 0), (SIGN, 0)], [(0, 0), (SIGN, 0)], [(one, 0), (minus_one, 0)],
        [(minus_one, 0), (one, 0)], [(SIGN, 0)] * 9, [(one, 5)], [(minus_one, 5)],
        [(0x00000001, 0)], [(0x80400000, 0)], [(one, 10)], [(minus_one, 11)],
        [(0x00000001, 0), (one, 0)], [(0x00400000, 0), (0x80400000, 0)],
        [(power(-60), 14)], [(power(-64, 1), 19)], [(0x00800000, 3)], [(power(-63) + 1, 18)],
        [(power(-63) - 1, 19)], [(power(-63, 1), 19)],
        [(0x00C00000, 0), (0x80A00000, 0)], [(0x80C00000, 0), (0x00A00000, 0)],
        [(0x7F7FFFFF, 2)], [(power(100), 16)], [(0x7F7FFFFF, 0), (0x7F7FFFFF, 0)],
        [(0xFF7FFFFF, 0), (0xFF7FFFFF, 0)], [(0x7F7FFFFF, 0), (power(103), 0)],
        [(0x7F7FFFFE, 0), (power(103), 0)], [(power(-100), 16)], [(power(70), 15), (power(80), 15)],
        [(power(24), 0), (one, 0), (one, 0), (power(24, 1), 0)],
        [(power(24), 0), (power(24, 1), 0), (one, 0), (one, 0)],
        [(power(30), 0), (one, 0)] + [(one, 0)] * 6 + [(power(30, 1), 0)],
        [(power(-24), 0), (one, 0), (power(-24), 0), (power(-24), 0)],
    ]
    corner_nonzeros = []
    for entries in corner_rows:
        gap = 1 if corner_nonzeros else 0
        corner_nonzeros += expand(gap, entries)
        corner_nonzeros += expand(1, [(integer(rng.randint(1, 9)), 0)])
    corner_chunks = chunked(corner_nonzeros)
    descriptors.append(Descriptor(len(corner_chunks), 0x3000, 16))
    fill += fill[:16]
    chunks += corner_chunks

    # specials mixed into random rows, then back-to-back passes starting at slot 0 only
    make_row = row_maker(rng, 32, lambda rng: rng.randint(1, 6), special_rate=0.15, pad_rate=0.02)
    descriptors.append(Descriptor(120, 0x4000, 0))
    chunks += build_pass(120, make_row, merge_safe=True)
    for number in range(6):
        length = rng.randint(1, 4)
        descriptors.append(Descriptor(length, 0x5000 + rng.choice([0, 0x10, 0xFFFFFF - 0x5000]), 0))
        chunks += build_pass(length, make_row, merge_safe=True)

    descriptors, chunks, fill = operand_pass(rng, lanes, descriptors, chunks, fill)

    # The released cases stay as they were written, so only the one-lane case carries this pass.
    if lanes == 1:
        descriptors, chunks, fill = partial_pass(rng, lanes, descriptors, chunks, fill)
    return descriptors, chunks, fill


def with_exponent(biased, fraction, sign=0):
    return sign << 31 | biased << 23 | fraction


# significand pairs whose exact product lies halfway between two floats, with an even and an odd
# kept bit, below and above 2 (found by search)
TIE_PAIRS = [
    (0x800800, 0x800800), (0xFFB800, 0x803000),
    (0x800800, 0x801800), (0xFF2800, 0x807000),
]


def operand_pass(rng, lanes, descriptors, chunks, fill):
    """One-nonzero rows whose products sit at multiplier corners, each in every slot and lane."""
    # Exponents one bit away from 0xFF and from 0 catch a class test that ignores a bit, and halfway
    # products catch a carry-save tree that is off by one in a low bit.
    rows = []
    pairs = []

    def add_pair(value_bits, x_lanes):
        rows.append(x_lanes)
        pairs.append((value_bits, len(rows) - 1))

    edge_exponents = [0xFF ^ (1 << bit) for bit in range(8)] + [1 << bit for bit in range(8)]
    for biased in edge_exponents:
        balance = max(1, 254 - biased)
        fractions = [rng.randint(1, 0x7FFFFF) for _ in range(4)]
        x_lanes = [with_exponent(biased, fractions[lane], lane % 2) for lane in range(lanes)]
        add_pair(with_exponent(balance, fractions[2], rng.getrandbits(1)), x_lanes)
        x_lanes = [with_exponent(balance, fractions[lane], 1 - lane % 2) for lane in range(lanes)]
        add_pair(with_exponent(biased, fractions[3], rng.getrandbits(1)), x_lanes)
    for biased in (0xFE, 0x01):
        balance = max(1, 254 - biased)
        add_pair(with_exponent(balance, 0x400000), [with_exponent(biased, 0, lane % 2) for lane in range(lanes)])
        add_pair(with_exponent(biased, 0), [with_exponent(balance, 0x200000, lane % 2) for lane in range(lanes)])
    for first, second in TIE_PAIRS:
        for value_mant, x_mant in ((first, second), (second, first)):
            value_bits = with_exponent(127 + rng.randint(-20, 20), value_mant & 0x7FFFFF, rng.getrandbits(1))
            add_pair(value_bits, [with_exponent(127 + rng.randint(-20, 20), x_mant & 0x7FFFFF, lane % 2)
                                  for lane in range(lanes)])

    # an odd count puts every pair in each of the four slots over four rounds
    if len(pairs) % 2 == 0:
        pairs.append(pairs[0])
    nonzeros = []
    for _ in range(4):
        for bits, column in pairs:
            nonzeros.append(Nonzero(bits, column, 1 if nonzeros else 0))
    section = chunked(nonzeros)
    descriptors = descriptors + [Descriptor(len(section), 0x6000, len(rows))]
    fill = fill + [fill_word(rng, lanes, x_lanes) for x_lanes in rows]
    return descriptors, chunks + section, fill


# biased exponents with one bit set or one bit clear
ONE_BIT_EXPONENTS = [1 << bit for bit in range(8)] + [0xFF ^ (1 << bit) for bit in range(8)]


def partial_pass(rng, lanes, descriptors, chunks, fill):
    """Carried rows whose only nonzero term has a one-bit exponent, in each partial and in the closing segment."""
    # Against zeros everywhere else, the value passes alone through the loop adder, one input of a
    # reduce adder, the total and the close adder. An adder whose zero or infinity test misses one
    # exponent bit then gives another sum.
    one = integer(1)
    zero = Nonzero(0, 0, 0)

    def one_bit_value(biased):
        return with_exponent(biased, rng.getrandbits(23), rng.getrandbits(1))

    section = []
    for biased in ONE_BIT_EXPONENTS:
        for partial in range(4):
            for position in range(4):
                bits = one_bit_value(biased) if position == partial else 0
                section.append((Nonzero(bits, 0, int(position == 0)), zero, zero, zero))

        # a row of zeros closed at slot 1, so that its sum is the value in slot 0
        section.append((Nonzero(0, 0, 1), zero, zero, zero))
        section.append((Nonzero(one_bit_value(biased), 0, 0), Nonzero(one, 0, 1), zero, zero))
    descriptors = descriptors + [Descriptor(len(section), 0x7800, 1)]
    fill = fill + [fill_word(rng, lanes, [one] * lanes)]
    return descriptors, chunks + section, fill


def case_passes(rng, lanes):
    fill = random_tile(rng, 256, lanes)
    descriptors = [Descriptor(0, 0, 256)]
    chunks = []
    lengths = with_singles(0.4, lambda rng: rng.randint(1, 6))
    make_row = row_maker(rng, 256, lengths, special_rate=0.005, pad_rate=0.03)
    for _ in range(150):
        draw = rng.random()
        load_rows = 0
        if draw < 0.1:
            rows = rng.choice([rng.randint(1, 64), rng.randint(1, 64), 256])
            fill += random_tile(rng, rows, lanes)
            descriptors.append(Descriptor(0, 0, rows))
        elif draw < 0.13:
            descriptors.append(Descriptor(0, 0, 0))
        elif draw < 0.38:
            load_rows = rng.choice([rng.randint(1, 16), rng.randint(1, 64), rng.randint(65, 200)])
            fill += random_tile(rng, load_rows, lanes)
        length = rng.randint(1, 5)
        start_row = rng.choice([rng.randrange(1 << 24), (1 << 24) - rng.randint(1, 8), 0])
        descriptors.append(Descriptor(length, start_row, load_rows))
        merge_safe = load_rows == 0 and descriptors[-2].pass_chunks > 0
        chunks += build_pass(length, make_row, merge_safe)
    return descriptors, chunks, fill


def flagged_first(rng, pattern):
    """First chunk of a pass with flags at the slots of pattern (bits 1 to 3), which close rows inside it."""
    nonzeros = []
    for slot in range(4):
        if slot == 0:
            increment = rng.choice([0, 0, 1, 3])
        elif pattern >> slot & 1:
            increment = rng.choice([1, 2, 3, 5, 17, 255])
        else:
            increment = 0
        nonzeros.append(Nonzero(value(rng, 0.01), rng.randrange(256), increment))
    return tuple(nonzeros)


def case_merges(rng, lanes):
    # Every first chunk after the first pass closes rows at slots 1 to 3. The seven patterns turn with
    # the pass number, so each meets every way the bench ends the pass before it.
    fill = random_tile(rng, 256, lanes)
    lengths = with_singles(0.35, lambda rng: rng.randint(1, 6))
    make_row = row_maker(rng, 256, lengths, special_rate=0.005, pad_rate=0.02)
    descriptors = [Descriptor(6, rng.randrange(1 << 24), 256)]
    chunks = build_pass(6, make_row, merge_safe=False)
    for number in range(56):
        pattern = 2 * (number % 7 + 1)
        length = rng.choice([1, 1, 2, 3, 4, 6, 9, 14])
        start_row = rng.choice([rng.randrange(1 << 24), (1 << 24) - rng.randint(1, 4)])
        load_rows = 0
        if number % 11 == 10:
            load_rows = rng.randint(1, 24)
            fill += random_tile(rng, load_rows, lanes)
        descriptors.append(Descriptor(length, start_row, load_rows))
        chunks.append(flagged_first(rng, pattern))
        if length > 1:
            chunks += build_pass(length - 1, make_row, merge_safe=False)
    return descriptors, chunks, fill


# passes of the idle case, in the order in which the testbench sweeps them
IDLE_GAP_PASSES = 23
IDLE_LOAD_PAIRS = 11


def idle_pass(rng):
    """Three chunks: flags at slot 2, at slot 1 and at slot 2, so each chunk closes exactly one row."""
    chunks = []
    for flagged in (2, 1, 2):
        increments = [0, 0, 0, 0]
        increments[flagged] = rng.choice([1, 2, 5])
        if not chunks:
            increments[0] = rng.choice([0, 1])
        chunks.append(tuple(Nonzero(normal(rng), rng.randrange(256), increment) for increment in increments))
    return chunks


def case_idle(rng, lanes):
    # Passes of three chunks with a small load each, then pairs of a load-only descriptor and such a pass.
    fill = random_tile(rng, 256, lanes)
    descriptors = [Descriptor(3, rng.randrange(1 << 24), 256)]
    chunks = idle_pass(rng)
    for number in range(IDLE_GAP_PASSES + 2 * IDLE_LOAD_PAIRS):
        if number >= IDLE_GAP_PASSES and (number - IDLE_GAP_PASSES) % 2 == 0:
            load_rows = rng.randint(2, 6)
            descriptors.append(Descriptor(0, 0, load_rows))
        else:
            load_rows = rng.randint(1, 4)
            descriptors.append(Descriptor(3, rng.randrange(1 << 24), load_rows))
            chunks += idle_pass(rng)
        fill += random_tile(rng, load_rows, lanes)
    return descriptors, chunks, fill


def case_short(rng, lanes):
    fill = random_tile(rng, 16, lanes)
    make_row = row_maker(rng, 16, lambda rng: rng.randint(1, 12))
    chunks = build_pass(24, make_row, merge_safe=False)
    return [Descriptor(24, 0x000200, 16)], chunks, fill


# passes of the nonfinite case, in the order in which the testbench uses them
NONFINITE_PROBES = 12
NONFINITE_EVENTS = 19
NONFINITE_BURSTS = 6
BURST_CHUNKS = 12

# x rows of the nonfinite case, as (lane 0, lane 1)
COLUMN_ONE = 0
COLUMN_INF_LANE0 = 1
COLUMN_NAN_LANE1 = 2
COLUMN_ZERO = 3
COLUMN_ROUND_UP = 4
COLUMN_ROUND_DOWN = 5
COLUMN_MINUS_ONE = 6
COLUMN_NAN = 7
COLUMN_TWO = 8
NONFINITE_TILE = [
    (integer(1), integer(1)), (INF, integer(1)), (integer(1), QNAN), (0, 0),
    (0x5F355335, 0x5F355335), (0x5EB55335, 0x5EB55335), (integer(-1), integer(-1)),
    (0x7F800001, 0xFFC12345), (integer(2), integer(-2)),
]
NONFINITE_ROWS = 32

# With x = 0x5F355335 the exact product lies below 2^128 and rounds up to it, so it overflows.
# One exponent less gives 2^127, the largest power that stays finite.
ROUND_UP_VALUE = 0x5FB4B6D3
MAX = 0x7F7FFFFF


def nonfinite_events():
    """One pass per kind of non-finite result, each opening its first row with a chunk that closes nothing."""
    one = integer(1)

    def slot(bits, column=COLUMN_ONE, increment=0):
        return Nonzero(bits, column, increment)

    same = slot(one)
    step = slot(one, increment=1)
    plain = (same, same, same, same)

    def infinite(bits, increment=0):
        return (slot(one, increment=increment), same, same, slot(bits))
    return [
        # carried row with an infinite tail, closed at slot 0
        [(same, same, same, slot(INF)), (step, same, same, same)],
        # NaN in lane 1 only, in slot 3
        [plain, (step, slot(one, COLUMN_NAN_LANE1), step, same)],
        # carried row with NaN in lane 1, then a row with infinity in lane 0: the lower slot counts
        [(same, slot(one, COLUMN_NAN_LANE1), same, same), (slot(one, COLUMN_INF_LANE0, 1), same, step, same)],
        # split chunks: infinity in the second beat only, in the first only, and in both
        [plain, (step, slot(INF, increment=1), step, same)],
        [plain, (slot(INF, increment=1), step, step, same)],
        [plain, (slot(0x7FA00000, increment=1), slot(INF | SIGN, increment=1), step, same)],
        # NaN in lane 1 only, in the second beat of a split chunk
        [plain, (step, slot(one, COLUMN_NAN_LANE1, 1), step, same)],
        # product that overflows after rounding
        [plain, (slot(ROUND_UP_VALUE, COLUMN_ROUND_UP, 1), step, same, same)],
        # sum that overflows after rounding: MAX + 2^103 is a tie that rounds to even, upward
        [plain, (slot(MAX, increment=1), slot(power(103)), step, same)],
        # infinity times zero, in both lanes and, from a zero value, in lane 0 only
        [plain, (slot(INF, COLUMN_ZERO, 1), step, slot(0, COLUMN_INF_LANE0, 1), step)],
        # NaN inputs: a value, then an x row
        [plain, (slot(0x7FA00000, increment=1), step, slot(one, COLUMN_NAN), step)],
        # infinity minus infinity inside the scan
        [plain, (slot(INF, increment=1), slot(INF | SIGN), step, same)],
        # infinity minus infinity at the second level of the scan
        [plain, (slot(INF, increment=1), same, slot(INF | SIGN), step)],
        # infinity minus infinity between the partial sums of a carried row
        [(same, same, same, slot(INF)), plain, (slot(INF | SIGN), same, same, same), (step, same, same, same)],
        # partial sums of MAX that overflow when the carried row closes
        [(same, same, same, slot(MAX)), (slot(MAX), slot(0), slot(0), slot(0)), (step, same, same, same)],
        # minus infinity, and plus infinity from it in lane 1
        [plain, (slot(INF | SIGN, COLUMN_TWO, 1), step, same, same)],
        # infinities in partials 2 and 3 of a carried row, of like signs and then of unlike signs
        [plain, plain, infinite(INF), infinite(INF),
         (step, same, same, same), plain, infinite(INF | SIGN), infinite(INF), (step, same, same, same)],
        # the same in partials 0 and 1
        [infinite(INF), infinite(INF), plain, plain,
         infinite(INF | SIGN, 1), infinite(INF), plain, plain, (step, same, same, same)],
        # the largest results that stay finite: no flag
        [plain, (slot(MAX, increment=1), slot(MAX, COLUMN_MINUS_ONE, 1), slot(ROUND_UP_VALUE, COLUMN_ROUND_DOWN, 1),
                 step),
         (step, slot(power(127), increment=1), same, step)],
    ]


def case_nonfinite(rng, lanes):
    # A 32-row load and a finite pass, probes of one event each, passes of one kind of event each,
    # bursts of non-finite rows that close one per chunk, and a finite pass.
    tile = list(NONFINITE_TILE) + [(normal(rng, -3, 3), normal(rng, -3, 3))
                                   for _ in range(NONFINITE_ROWS - len(NONFINITE_TILE))]
    fill = [fill_word(rng, lanes, tile_lanes(lane_values, lanes)) for lane_values in tile]
    one = integer(1)

    def finite_pass(count):
        def make_row(first):
            entries = [(normal(rng), rng.randrange(len(NONFINITE_TILE), NONFINITE_ROWS))
                       for _ in range(rng.randint(4, 9))]
            return (0 if first else rng.randint(1, 3)), entries
        return build_pass(count, make_row, merge_safe=True)

    descriptors = [Descriptor(2, rng.randrange(1 << 24), NONFINITE_ROWS)]
    chunks = finite_pass(2)

    # probe: the second chunk closes a row whose tail is infinite (or NaN in lane 1 only)
    for number in range(NONFINITE_PROBES):
        column = COLUMN_NAN_LANE1 if number % 3 == 2 else COLUMN_ONE
        tail = INF if column == COLUMN_ONE else one
        descriptors.append(Descriptor(2, rng.randrange(1 << 24), 0))
        chunks += [(Nonzero(one, COLUMN_ONE, 0), Nonzero(one, COLUMN_ONE, 0), Nonzero(one, COLUMN_ONE, 0),
                    Nonzero(tail, column, 0)),
                   tuple(Nonzero(normal(rng), rng.randrange(len(NONFINITE_TILE), NONFINITE_ROWS), int(slot == 0))
                         for slot in range(4))]

    for event in nonfinite_events():
        descriptors.append(Descriptor(len(event), rng.randrange(1 << 24), 0))
        chunks += event

    # bursts: every chunk closes the row before it with a non-finite result in slot 0 or 1
    kinds = [(INF, COLUMN_ONE), (one, COLUMN_NAN_LANE1), (INF, COLUMN_INF_LANE0), (0, COLUMN_INF_LANE0)]
    for number in range(NONFINITE_BURSTS):
        start_row = 100 if number == 0 else (1 << 24) - 5 if number == 1 else rng.randrange(1 << 24)
        descriptors.append(Descriptor(BURST_CHUNKS, start_row, 0))
        for position in range(BURST_CHUNKS):
            bits, column = rng.choice(kinds)
            chunks.append((Nonzero(bits, column, 1 if position else 0), Nonzero(one, COLUMN_ONE, 0),
                           Nonzero(one, COLUMN_ONE, 0), Nonzero(one, COLUMN_ONE, 0)))

    descriptors.append(Descriptor(4, rng.randrange(1 << 24), 0))
    chunks += finite_pass(4)
    return descriptors, chunks, fill


# (guard, sticky) bit pairs of the 48-bit product, at both normalizations
STICKY_BITS = [(23, sticky) for sticky in range(23)] + [(22, sticky) for sticky in range(22)]

# TINY + TINY_BELOW = -2^-149, which flushes to -0
TINY = 0x00800001
TINY_BELOW = 0x80800002


def sticky_pair(rng, guard, sticky):
    """Significands whose exact product has the guard bit set, one sticky bit and an even kept bit."""
    # The product has exactly `sticky` trailing zeros, so the odd parts of the two significands
    # must multiply to the wanted bits above them, modulo the bits that the pattern fixes.
    modulus = 1 << (guard + 2 - sticky)
    wanted = (1 << (guard - sticky)) + 1
    while True:
        zeros_a = rng.randint(0, sticky)
        zeros_b = sticky - zeros_a
        odd_a = rng.randrange(1 << (23 - zeros_a), 1 << (24 - zeros_a)) | 1
        residue = wanted * pow(odd_a, -1, modulus) % modulus
        low = 1 << (23 - zeros_b)
        first = residue + -(-(low - residue) // modulus) * modulus
        count = -(-((2 * low) - first) // modulus)
        if count <= 0:
            continue
        odd_b = first + rng.randrange(count) * modulus
        product = (odd_a << zeros_a) * (odd_b << zeros_b)
        if product >> 47 == (guard == 23):
            return odd_a << zeros_a, odd_b << zeros_b


def sticky_pass(rng, lanes):
    """One-nonzero rows whose products have a single sticky bit, each bit in every slot and lane."""
    rows = []
    pairs = []
    for guard, sticky in STICKY_BITS:
        value_mant, x_mant = sticky_pair(rng, guard, sticky)
        rows.append([with_exponent(127 + rng.randint(-20, 20), x_mant & 0x7FFFFF, lane % 2)
                     for lane in range(lanes)])
        pairs.append((with_exponent(127 + rng.randint(-20, 20), value_mant & 0x7FFFFF, rng.getrandbits(1)),
                      len(rows) - 1))

    # an odd count puts every pair in each of the four slots over four rounds
    if len(pairs) % 2 == 0:
        pairs.append(pairs[0])
    nonzeros = []
    for _ in range(4):
        for bits, column in pairs:
            nonzeros.append(Nonzero(bits, column, 1 if nonzeros else 0))
    return rows, chunked(nonzeros)


def zero_sign_row(column, trigger):
    """A carried row whose four partials flush to -0, then gain -0 each, or +0 at partial trigger."""
    # A +0 tail can only show after a partial has flushed to -0, since every other partial is
    # +0 or nonzero and absorbs the sign. The +0 tail comes from (-0 + -0) + (+0 + +0).
    plus = Nonzero(0, column, 0)
    minus = Nonzero(SIGN, column, 0)
    chunks = [(Nonzero(TINY, column, 1), plus, plus, plus)]
    chunks += [(Nonzero(TINY, column, 0), plus, plus, plus)] * 3
    chunks += [(Nonzero(TINY_BELOW, column, 0), plus, plus, plus)] * 4
    for partial in range(4):
        chunks.append((minus, minus, plus, plus) if partial == trigger else (minus, minus, minus, minus))
    return chunks


def case_rounding(rng, lanes):
    # One load and one pass: single-sticky-bit products, then carried rows of signed zeros.
    rows, chunks = sticky_pass(rng, lanes)
    column = len(rows)
    rows.append([integer(1)] * lanes)
    for trigger in (0, 1, 2, 3, None):
        chunks += zero_sign_row(column, trigger)
    fill = [fill_word(rng, lanes, x_lanes) for x_lanes in rows]
    return [Descriptor(len(chunks), 0x7000, len(fill))], chunks, fill


# units of the interrupts case, in the order in which the testbench uses them: L is a load-only
# descriptor, F a one-chunk finite pass and X a pass whose second chunk closes a non-finite row and whose
# third keeps it open, so that its pass end can wait
INTERRUPT_ORDERS = ['LFX', 'LX', 'FLX', 'FXL', 'XL', 'XLF']
INTERRUPT_STROBE_UNITS = 'XL' * 8
INTERRUPT_TAKE_UNITS = 'XXX'
INTERRUPT_MERGES = 7

# x rows of the interrupts case, as (lane 0, lane 1)
INTERRUPT_TILE = [(integer(1), integer(1)), (INF, integer(1)), (integer(1), QNAN), (INF, INF)]
INTERRUPT_ROWS = 16
INTERRUPT_LOAD_ROWS = 2


def case_interrupts(rng, lanes):
    # A 16-row load and a finite pass, the units of the event orders, strobes and take edges, then a
    # chain of two-chunk passes whose pass ends the testbench merges with the next first chunk.
    one = integer(1)
    tile = list(INTERRUPT_TILE) + [(normal(rng, -3, 3), normal(rng, -3, 3))
                                   for _ in range(INTERRUPT_ROWS - len(INTERRUPT_TILE))]
    fill = [fill_word(rng, lanes, tile_lanes(lane_values, lanes)) for lane_values in tile]

    def finite(increment=0):
        return Nonzero(normal(rng), rng.randrange(len(INTERRUPT_TILE), INTERRUPT_ROWS), increment)

    def step():
        return rng.choice([1, 2, 3, 5, 17, 255])

    def plain():
        return tuple(finite() for _ in range(4))

    descriptors = [Descriptor(1, rng.randrange(1 << 24), INTERRUPT_ROWS)]
    chunks = [plain()]

    # event units
    event_columns = [3, 1, 2]
    units = ''.join(INTERRUPT_ORDERS) + INTERRUPT_STROBE_UNITS + INTERRUPT_TAKE_UNITS
    for number, unit in enumerate(units):
        if unit == 'L':
            descriptors.append(Descriptor(0, 0, INTERRUPT_LOAD_ROWS))
            fill += [fill_word(rng, lanes, tile_lanes(lane_values, lanes))
                     for lane_values in tile[:INTERRUPT_LOAD_ROWS]]
        elif unit == 'F':
            descriptors.append(Descriptor(1, rng.randrange(1 << 24), 0))
            chunks.append(plain())
        else:
            descriptors.append(Descriptor(3, rng.randrange(1 << 24), 0))
            column = event_columns[number % len(event_columns)]
            chunks += [(finite(), finite(), finite(), Nonzero(one, column, 0)),
                       (finite(step()), finite(), finite(), finite()), plain()]

    # Merge chain. Each first chunk closes the row carried from the pass before at slot 0 and its own
    # rows at its later flags. The columns give infinity in both lanes (3), in lane 0 (1) or NaN in
    # lane 1 (2), and each pass's second chunk sets what the next merge carries.
    def first_chunk(flags, columns):
        nonzeros = []
        for slot in range(4):
            increment = step() if slot in flags else 0
            nonzeros.append(Nonzero(one, columns[slot], increment) if slot in columns else finite(increment))
        return tuple(nonzeros)

    def tail(column=None):
        return (finite(), finite(), finite(), Nonzero(one, column, 0) if column is not None else finite())

    merges = [
        # own row at slot 2 infinite: the lowest flagged slot is 2
        (first_chunk({2}, {1: 3}), tail(3)),
        # carried row infinite, own row NaN in lane 1: slot 0
        (first_chunk({1}, {0: 2}), tail()),
        # three own rows, the last infinite in lane 0: only the second beat, at its slot 2
        (first_chunk({1, 2, 3}, {2: 1}), tail()),
        # own row NaN in lane 1 at slot 3, and an infinite row in the second beat
        (first_chunk({1, 3}, {0: 2, 2: 3}), tail(2)),
        # carried row NaN in lane 1, own row infinite in lane 0: slot 1
        (first_chunk({2}, {0: 1}), tail()),
        # infinite own rows in both beats: the first beat's slot 2
        (first_chunk({1, 2, 3}, {0: 3, 2: 1}), tail()),
        # finite: no event
        (first_chunk({2}, {}), tail()),
    ]
    descriptors.append(Descriptor(2, rng.randrange(1 << 24), 0))
    chunks += [plain(), tail()]
    for first, last in merges:
        descriptors.append(Descriptor(2, rng.randrange(1 << 24), 0))
        chunks += [first, last]
    return descriptors, chunks, fill


CASES = {
    'workload': (case_workload, 1),
    'random': (case_random, 2),
    'longrows': (case_longrows, 4),
    'flags': (case_flags, 5),
    'passes': (case_passes, 6),
    'short': (case_short, 7),
    'merges': (case_merges, 8),
    'idle': (case_idle, 9),
    'nonfinite': (case_nonfinite, 10),
    'rounding': (case_rounding, 11),
    'interrupts': (case_interrupts, 12),
}

# cases whose chunks must each fit one result beat
SINGLE_BEAT = {'workload', 'idle'}

# cases whose beats at a pass end depend on whether the block merges it, so only the order of results is fixed
VARIED_ENDS = {'merges', 'interrupts'}

# cases that also carry the row each beat reports as non-finite (nonfinite.hex)
NONFINITE_CASES = {'nonfinite', 'interrupts'}


# vector files

def chunk_word(chunk):
    word = 0
    for slot, nonzero in enumerate(chunk):
        if not (0 <= nonzero.column < 256 and 0 <= nonzero.increment <= MAX_GAP):
            raise ValueError(f'bad nonzero {nonzero}')
        word |= (nonzero.value | nonzero.column << 32 | nonzero.increment << 40) << (48 * slot)
    return word


def descriptor_word(descriptor):
    return descriptor.pass_chunks << 40 | descriptor.start_row << 16 | descriptor.load_rows


def ordered_results(descriptors, chunks, fill, lanes, merge=False):
    return [result for results in run(descriptors, chunks, fill, lanes, merge) for result in results]


def generate(name, lanes=LANES):
    """Inputs and expected outputs of one case, checked to be free of issue timing."""
    build, seed = CASES[name]
    descriptors, chunks, fill = build(random.Random(seed), lanes)
    beats, lasts = expected(descriptors, chunks, fill, lanes)

    # The beats are written as if every pass ended with a token. Where merging regroups them, the
    # results must still come in the same order.
    merged = expected(descriptors, chunks, fill, lanes, merge=True)
    if name in VARIED_ENDS:
        in_order = ordered_results(descriptors, chunks, fill, lanes)
        if in_order != ordered_results(descriptors, chunks, fill, lanes, merge=True):
            raise ValueError(f'case {name} changes the order of results when a first chunk merges')
        if merged == (beats, lasts):
            raise ValueError(f'case {name} has no first chunk that groups its beats differently when merged')
    elif merged != (beats, lasts):
        raise ValueError(f'case {name} depends on whether a first chunk merges with the pass end')

    # chunks whose results take a second beat
    splits = sum(len(results) > SLOTS for results in run(descriptors, chunks, fill, lanes))
    if splits and name in SINGLE_BEAT:
        raise ValueError(f'case {name} has {splits} chunks with more than {SLOTS} results')
    return {
        'lanes': lanes,
        'splits': splits,
        'counts': [len(chunks), len(fill), len(descriptors), len(beats), lanes],
        'chunks': [chunk_word(chunk) for chunk in chunks],
        'fill': fill,
        'desc': [descriptor_word(descriptor) for descriptor in descriptors],
        'expect': beats,
        'lastnz': lasts,
        'nonfinite': [pack_nonfinite(row) for row in nonfinite_rows(descriptors, chunks, fill, lanes)],
    }


DIGITS = {'counts': 8, 'chunks': 48, 'fill': 32, 'desc': 16, 'expect': 60, 'lastnz': 16}
NONFINITE_DIGITS = 8


def kinds(name):
    """Vector files of a case and the hex digits of their words."""
    if name in NONFINITE_CASES:
        return {**DIGITS, 'nonfinite': NONFINITE_DIGITS}
    return DIGITS


def case_root(lanes):
    """Folder of the case folders for a build at the given LANES."""
    return CASES_DIR if lanes == LANES else CASES_DIR / f'lane{lanes}'


def command(lanes):
    """The generator as the first line of every vector file names it."""
    return GENERATOR if lanes == LANES else f'{GENERATOR} --lanes {lanes}'


def write_case(name, folder, lanes):
    vectors = generate(name, lanes)
    folder.mkdir(parents=True, exist_ok=True)
    for kind, digits in kinds(name).items():
        lines = [f'// generated by {command(lanes)}, case {name}']
        lines += [f'{word:0{digits}x}' for word in vectors[kind]]
        (folder / f'{kind}.hex').write_text('\n'.join(lines) + '\n')
    return vectors


def read_case(folder):
    """Words of every vector file in a case folder."""
    vectors = {}
    for kind, digits in kinds(Path(folder).name).items():
        words = []
        for line in (Path(folder) / f'{kind}.hex').read_text().splitlines():
            line = line.strip()
            if not line or line.startswith('//'):
                continue
            if len(line) != digits:
                raise ValueError(f'{folder}/{kind}.hex: line {line!r} is not {digits} digits')
            words.append(int(line, 16))
        vectors[kind] = words
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('cases', nargs='*', help='cases to write (default all)')
    parser.add_argument('--out', type=Path, help='folder that holds the case folders (default tests/cases, '
                        'and tests/cases/lane1 at one lane)')
    parser.add_argument('--lanes', type=int, choices=(1, 2), default=LANES, help='RHS lanes of the block')
    arguments = parser.parse_args()
    out = arguments.out or case_root(arguments.lanes)
    unknown = sorted(set(arguments.cases) - set(CASES))
    if unknown:
        parser.error(f'unknown case {", ".join(unknown)}; known: {", ".join(CASES)}')
    for name in arguments.cases or CASES:
        vectors = write_case(name, out / name, arguments.lanes)
        chunks, fill, descriptors, beats, lanes = vectors['counts']
        print(f'{name}: LANES {lanes}, {chunks} chunks, {fill} fill rows, {descriptors} descriptors, '
              f'{beats} beats, {vectors["splits"]} split chunks')


if __name__ == '__main__':
    main()
