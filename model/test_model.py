#!/usr/bin/env python3
"""Self-tests of the reference model and of the committed vectors."""

import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from fp32 import INF, QNAN, SIGN, add, from_float, mul, nonfinite, to_float
from spmm import (Descriptor, Nonzero, Result, expected, nonfinite_row, nonfinite_rows, pack_beat, pack_nonfinite,
                  run, scan, split_beats)

ONE = 0x3F800000
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def power(exponent, sign=0):
    return sign << 31 | (127 + exponent) << 23


def bits_of(number):
    return from_float(number)


# independent references

def exact_value(bits):
    """Fraction of a normal or zero input, subnormals as zero."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits >> 31 else magnitude


def exact_round(value, sign_if_zero):
    """Binary32 bits of an exact value: 24-bit RNE with unbounded exponent, then flush or overflow."""
    if value == 0:
        return sign_if_zero << 31
    sign = int(value < 0)
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return sign << 31 | INF
    return sign << 31 | (exponent + 127) << 23 | (significand - (1 << 23))


def random_operand(rng):
    draw = rng.random()
    if draw < 0.05:
        return rng.choice([0, SIGN, INF, INF | SIGN, QNAN, 0xFFFFFFFF, 0x7F800001, MAX, MIN_NORMAL])
    if draw < 0.08:
        return rng.getrandbits(1) << 31 | rng.randint(1, 0x7FFFFF)
    if draw < 0.5:
        exponent = rng.randint(1, 254)
    else:
        exponent = rng.randint(100, 154)
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def near(rng, bits):
    """Operand whose exponent is within 30 of the given one, to reach cancellation and ties."""
    exponent = min(254, max(1, ((bits >> 23) & 0xFF) + rng.randint(-30, 30)))
    if rng.random() < 0.3:
        exponent = (bits >> 23) & 0xFF or 1
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


class Fp32AgainstNumpy(unittest.TestCase):
    """numpy.float32 is IEEE RNE, so it agrees with the model on everything but tiny results."""

    COUNT = 60000

    def compare(self, operation, numpy_operation, second):
        import numpy
        rng = random.Random(11)
        left = [random_operand(rng) for _ in range(self.COUNT)]
        right = [second(rng, bits) for bits in left]
        with numpy.errstate(all='ignore'):
            reference = numpy_operation(numpy.array(left, dtype=numpy.uint32).view(numpy.float32),
                                        numpy.array(right, dtype=numpy.uint32).view(numpy.float32))
        reference = reference.view(numpy.uint32).tolist()

        compared = 0
        for a, b, want in zip(left, right, reference):
            subnormal_input = any((bits & 0x7F800000) == 0 and bits & 0x7FFFFF for bits in (a, b))
            tiny_result = 0 < (want & 0x7FFFFFFF) <= MIN_NORMAL
            if subnormal_input or tiny_result:
                continue
            got = operation(a, b)
            if (want & 0x7F800000) == 0x7F800000 and want & 0x7FFFFF:
                want = QNAN
            self.assertEqual(got, want, f'{a:08x} {b:08x}: model {got:08x}, numpy {want:08x}')
            compared += 1
        self.assertGreater(compared, self.COUNT * 0.8)

    def test_mul(self):
        import numpy
        self.compare(mul, numpy.multiply, lambda rng, bits: random_operand(rng))

    def test_add(self):
        import numpy
        self.compare(add, numpy.add, lambda rng, bits: near(rng, bits) if rng.random() < 0.7 else random_operand(rng))


class Fp32AgainstFractions(unittest.TestCase):
    """Exact rational arithmetic covers the flush region that numpy cannot judge."""

    def test_tiny_products(self):
        rng = random.Random(12)
        for _ in range(20000):
            exponent_a = rng.randint(-90, -30)
            exponent_b = rng.randint(-128, -124) - exponent_a
            a = rng.getrandbits(1) << 31 | power(exponent_a) | rng.getrandbits(23)
            b = rng.getrandbits(1) << 31 | power(exponent_b) | rng.choice([0, 0x7FFFFF, rng.getrandbits(23)])
            want = exact_round(exact_value(a) * exact_value(b), (a ^ b) >> 31)
            self.assertEqual(mul(a, b), want, f'{a:08x} * {b:08x}')

    def test_tiny_sums(self):
        rng = random.Random(13)
        for _ in range(20000):
            a = rng.getrandbits(1) << 31 | rng.randint(1, 3) << 23 | rng.getrandbits(23)
            b = (a ^ SIGN) & ~0x7FFFFF | rng.randint(1, 2) << 23 | rng.getrandbits(23)
            b = (b & ~0x7F800000) | rng.randint(1, 3) << 23
            total = exact_value(a) + exact_value(b)
            sign_if_zero = (a & b) >> 31 if total == 0 else int(total < 0)
            self.assertEqual(add(a, b), exact_round(total, sign_if_zero), f'{a:08x} + {b:08x}')


class Fp32Directed(unittest.TestCase):

    def test_subnormal_inputs_are_signed_zero(self):
        self.assertEqual(mul(0x00000001, ONE), 0)
        self.assertEqual(mul(0x80000001, ONE), SIGN)
        self.assertEqual(mul(0x007FFFFF, bits_of(-1.0)), SIGN)
        self.assertEqual(mul(0x00400000, INF), QNAN)
        self.assertEqual(add(0x00000001, 0x80000001), 0)
        self.assertEqual(add(0x80000001, 0x80000002), SIGN)
        self.assertEqual(add(0x007FFFFF, ONE), ONE)
        self.assertEqual(add(0x807FFFFF, MIN_NORMAL), MIN_NORMAL)

    def test_flush_after_rounding(self):
        # (1 - 2^-24) * 2^-126 is exact in 24 bits and below 2^-126; IEEE would round it to 2^-126
        self.assertEqual(mul(power(-63) - 1, power(-63)), 0)
        self.assertEqual(mul(power(-63) - 1, power(-63, 1)), SIGN)
        # (1 - 2^-46) * 2^-126 rounds up to 2^-126 and stays
        self.assertEqual(mul(power(-63) + 1, power(-64) | 0x7FFFFE), MIN_NORMAL)
        self.assertEqual(mul(power(-64, 1), power(-63)), SIGN)
        self.assertEqual(mul(MIN_NORMAL, bits_of(0.5)), 0)
        self.assertEqual(add(0x00C00000, 0x80A00000), 0)
        self.assertEqual(add(0x80C00000, 0x00A00000), SIGN)
        self.assertEqual(add(0x00C00000, 0x80400000), 0x00C00000)
        self.assertEqual(add(MIN_NORMAL, MIN_NORMAL | SIGN), 0)

    def test_overflow(self):
        self.assertEqual(mul(MAX, bits_of(2.0)), INF)
        self.assertEqual(mul(MAX | SIGN, bits_of(2.0)), INF | SIGN)
        self.assertEqual(mul(power(70), power(60)), INF)
        self.assertEqual(add(MAX, MAX), INF)
        self.assertEqual(add(MAX, power(103)), INF)
        self.assertEqual(add(MAX - 1, power(103)), MAX - 1)
        self.assertEqual(add(MAX, power(102)), MAX)

    def test_nan_is_canonical(self):
        for nan in (QNAN, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FA00000):
            for other in (ONE, 0, SIGN, INF, INF | SIGN, nan, 0x00000001):
                self.assertEqual(mul(nan, other), QNAN)
                self.assertEqual(mul(other, nan), QNAN)
                self.assertEqual(add(nan, other), QNAN)
                self.assertEqual(add(other, nan), QNAN)
        self.assertEqual(mul(INF, 0), QNAN)
        self.assertEqual(mul(SIGN, INF | SIGN), QNAN)
        self.assertEqual(add(INF, INF | SIGN), QNAN)
        self.assertEqual(add(INF | SIGN, INF), QNAN)

    def test_signs_of_zeros_and_infinities(self):
        self.assertEqual(add(ONE, ONE | SIGN), 0)
        self.assertEqual(add(ONE | SIGN, ONE), 0)
        self.assertEqual(add(0, SIGN), 0)
        self.assertEqual(add(SIGN, 0), 0)
        self.assertEqual(add(SIGN, SIGN), SIGN)
        self.assertEqual(add(SIGN, ONE), ONE)
        self.assertEqual(mul(SIGN, ONE), SIGN)
        self.assertEqual(mul(SIGN, ONE | SIGN), 0)
        self.assertEqual(mul(INF | SIGN, bits_of(-2.0)), INF)
        self.assertEqual(mul(INF, bits_of(-0.5)), INF | SIGN)
        self.assertEqual(add(INF, MAX | SIGN), INF)
        self.assertEqual(add(INF | SIGN, INF | SIGN), INF | SIGN)

    def test_ties_to_even(self):
        self.assertEqual(add(ONE, power(-24)), ONE)
        self.assertEqual(add(ONE + 1, power(-24)), ONE + 2)
        self.assertEqual(add(power(24), ONE), power(24))
        self.assertEqual(add(power(24) + 1, ONE), power(24) + 2)


# engine helpers

def integer(number):
    return gen_cases.integer(number)


def flattened(groups):
    return [result for results in groups for result in results]


def rows_and_values(beats):
    return [[(result.row, to_float(result.value)) for result in beat] for beat in beats]


class Scan(unittest.TestCase):

    def test_pairing(self):
        products = [power(24), ONE, ONE, power(24, 1)]
        self.assertEqual(scan(products, [0, 0, 0, 0]), [power(24), power(24), power(24), ONE])
        self.assertEqual(scan(products, [0, 0, 1, 0]), [power(24), power(24), ONE, bits_of(-16777215.0)])
        self.assertEqual(scan(products, [0, 1, 0, 0]), [power(24), ONE, bits_of(2.0), bits_of(-16777214.0)])

    def test_sixteen_flag_patterns(self):
        # Row 100 runs through chunk 0 (tail 240) into chunk 1, whose products are 1, 2, 4, 8.
        # Flagged slots of chunk 1 step the row by one. Hand-worked beats per pattern (f3 f2 f1 f0):
        table = {
            0b0000: [[(100, 255)]],
            0b0001: [[(100, 240)], [(101, 15)]],
            0b0010: [[(100, 241)], [(101, 14)]],
            0b0011: [[(100, 240), (101, 1)], [(102, 14)]],
            0b0100: [[(100, 243)], [(101, 12)]],
            0b0101: [[(100, 240), (101, 3)], [(102, 12)]],
            0b0110: [[(100, 241), (101, 2)], [(102, 12)]],
            0b0111: [[(100, 240), (101, 1), (102, 2)], [(103, 12)]],
            0b1000: [[(100, 247)], [(101, 8)]],
            0b1001: [[(100, 240), (101, 7)], [(102, 8)]],
            0b1010: [[(100, 241), (101, 6)], [(102, 8)]],
            0b1011: [[(100, 240), (101, 1), (102, 6)], [(103, 8)]],
            0b1100: [[(100, 243), (101, 4)], [(102, 8)]],
            0b1101: [[(100, 240), (101, 3), (102, 4)], [(103, 8)]],
            0b1110: [[(100, 241), (101, 2), (102, 4)], [(103, 8)]],
            0b1111: [[(100, 240), (101, 1), (102, 2), (103, 4)], [(104, 8)]],
        }
        lead = tuple(Nonzero(integer(value), 0, 0) for value in (16, 32, 64, 128))
        for pattern, want in table.items():
            chunk = tuple(Nonzero(integer(1 << slot), 0, pattern >> slot & 1) for slot in range(4))
            beats = split_beats(run([Descriptor(2, 100, 1)], [lead, chunk], [ONE]))
            self.assertEqual(rows_and_values(beats), [[(row, float(value)) for row, value in beat] for beat in want],
                             f'pattern {pattern:04b}')

            # slot 0 closing reaches back to chunk 0, every other result to chunk 1
            closes_at_slot0 = pattern & 1
            self.assertEqual(beats[0][0].last_chunk, 0 if closes_at_slot0 else 1)
            self.assertTrue(all(result.last_chunk == 1 for beat in beats for result in beat[1:]))
            if pattern:
                self.assertEqual(beats[-1][0].last_chunk, 1)

    def test_flags_at_one_and_three(self):
        chunk = (Nonzero(integer(1), 0, 0), Nonzero(integer(2), 0, 1),
                 Nonzero(integer(4), 0, 0), Nonzero(integer(8), 0, 1))
        beats = split_beats(run([Descriptor(1, 7, 1)], [chunk], [ONE]))
        self.assertEqual(rows_and_values(beats), [[(7, 1.0), (8, 6.0)], [(9, 8.0)]])


class CarriedRow(unittest.TestCase):

    def row_over_chunks(self, contributions, closing):
        """One row whose chunk j holds contributions[j] in slot 0, closed by a final chunk."""
        zero = Nonzero(0, 0, 0)
        chunks = [(Nonzero(bits, 0, 0), zero, zero, zero) for bits in contributions]
        chunks.append(tuple(closing))
        groups = run([Descriptor(len(chunks), 0, 1)], chunks, [ONE])
        return groups[len(contributions)][0]

    def test_cancelling_row_over_four_chunks(self):
        # contributions 2^24, 1, 1, -2^24 land in a0..a3: (2^24 + 1) + (1 - 2^24) = 1
        contributions = [power(24), ONE, ONE, power(24, 1)]
        tail = [Nonzero(integer(5), 0, 1)] + [Nonzero(integer(7), 0, 0)] * 3
        self.assertEqual(self.row_over_chunks(contributions, tail), Result(0, 0, ONE, 3))

        # a ring turning with the clock would put them in phases 0, 2, 3, 0 after one bubble
        ring = [0, 0, 0, 0]
        for phase, bits in zip((0, 2, 3, 0), contributions):
            ring[phase] = add(ring[phase], bits)
        self.assertEqual(add(add(ring[0], ring[1]), add(ring[2], ring[3])), bits_of(2.0))

        # closing at slot 2 adds the segment 3 + 3 after the partials
        tail = [Nonzero(integer(3), 0, 0)] * 2 + [Nonzero(integer(5), 0, 1), Nonzero(integer(7), 0, 0)]
        self.assertEqual(self.row_over_chunks(contributions, tail), Result(0, 0, bits_of(7.0), 4))

    def test_contributions_wrap_modulo_four(self):
        # a0 = 2^24 + 1 = 2^24, a1 = 1 + 1, a2 = 1, a3 = -2^24: (2^24 + 2) + (1 - 2^24) = 3
        contributions = [power(24), ONE, ONE, power(24, 1), ONE, ONE]
        tail = [Nonzero(integer(5), 0, 1)] + [Nonzero(integer(7), 0, 0)] * 3
        self.assertEqual(self.row_over_chunks(contributions, tail).value, bits_of(3.0))

    def test_partials_start_at_plus_zero(self):
        minus_zero = Nonzero(SIGN, 0, 0)
        chunks = [(minus_zero,) * 4, (minus_zero,) * 4]
        groups = run([Descriptor(2, 0, 1)], chunks, [ONE])
        self.assertEqual(groups[-1], [Result(0, 0, 0, 1)])

        # a row closed inside its chunk keeps its scan sum, -0
        chunk = (minus_zero, minus_zero, Nonzero(ONE, 0, 1), Nonzero(ONE, 0, 0))
        groups = run([Descriptor(1, 0, 1)], [chunk], [ONE])
        self.assertEqual(groups[0], [Result(0, 0, SIGN, 0)])


class Passes(unittest.TestCase):

    def chunk(self, values, increments, column=0):
        return tuple(Nonzero(integer(value), column, increment) for value, increment in zip(values, increments))

    def test_back_to_back_passes(self):
        first = [self.chunk([1, 2, 3, 4], [0, 0, 1, 0]), self.chunk([5, 6, 7, 8], [0, 0, 0, 0])]
        second = [self.chunk([1, 1, 1, 1], [3, 0, 0, 0])]
        descriptors = [Descriptor(2, 10, 1), Descriptor(1, 50, 0)]
        token = split_beats(run(descriptors, first + second, [ONE]))
        merged = split_beats(run(descriptors, first + second, [ONE], merge=True))
        want = [[(10, 3.0)], [(11, 33.0)], [(53, 4.0)]]
        self.assertEqual(rows_and_values(token), want)
        self.assertEqual(rows_and_values(merged), want)
        self.assertEqual([result.last_chunk for beat in merged for result in beat], [0, 1, 2])

    def test_merged_chunk_closing_more_rows(self):
        # the merged first chunk closes the old row at slot 0 and row 50 at slot 2 in one beat
        first = [self.chunk([1, 2, 3, 4], [0, 0, 0, 0])]
        second = [self.chunk([1, 2, 4, 8], [0, 0, 1, 0])]
        descriptors = [Descriptor(1, 10, 1), Descriptor(1, 50, 0)]
        token = split_beats(run(descriptors, first + second, [ONE]))
        merged = split_beats(run(descriptors, first + second, [ONE], merge=True))
        self.assertEqual(rows_and_values(token), [[(10, 10.0)], [(50, 3.0)], [(51, 12.0)]])
        self.assertEqual(rows_and_values(merged), [[(10, 10.0), (50, 3.0)], [(51, 12.0)]])

    def test_start_row_per_pass(self):
        chunks = [self.chunk([1, 1, 1, 1], [2, 1, 0, 1]), self.chunk([2, 2, 2, 2], [0, 1, 1, 0])]
        descriptors = [Descriptor(1, (1 << 24) - 3, 1), Descriptor(1, 0x123456, 0)]
        groups = run(descriptors, chunks, [ONE])
        rows = [result.row for result in flattened(groups)]
        self.assertEqual(rows, [(1 << 24) - 1, 0, 1, 0x123456, 0x123457, 0x123458])

    def test_no_row_open_closes_nothing(self):
        # a load after reset and two pass ends in a row give no beat
        chunk = self.chunk([1, 2, 3, 4], [0, 0, 0, 0])
        descriptors = [Descriptor(0, 0, 1), Descriptor(1, 0, 0), Descriptor(0, 0, 1), Descriptor(0, 0, 1)]
        groups = run(descriptors, [chunk], [ONE] * 3)
        self.assertEqual([len(results) for results in groups], [0, 1])

        # an empty descriptor ends the pass with a token even when merging, and does nothing else
        descriptors = [Descriptor(1, 0, 1), Descriptor(0, 0, 0), Descriptor(1, 9, 0)]
        for merge in (False, True):
            groups = run(descriptors, [chunk, chunk], [ONE], merge=merge)
            self.assertEqual([[(r.row, r.value) for r in results] for results in groups],
                             [[], [(0, bits_of(10.0))], [], [(9, bits_of(10.0))]])

        # after a load the first chunk opens row 7 without closing anything
        descriptors = [Descriptor(1, 3, 1), Descriptor(1, 5, 1)]
        chunks = [chunk, self.chunk([1, 1, 1, 1], [2, 0, 0, 0])]
        groups = run(descriptors, chunks, [ONE, ONE])
        self.assertEqual([[(r.row, r.value) for r in results] for results in groups],
                         [[], [(3, bits_of(10.0))], [], [(7, bits_of(4.0))]])

    def test_partial_load_keeps_high_rows(self):
        fill = [integer(value) for value in (1, 2, 3, 4)] + [integer(10), integer(20)]
        chunk = tuple(Nonzero(ONE, column, 1 if column else 0) for column in range(4))
        groups = run([Descriptor(0, 0, 4), Descriptor(1, 0, 2)], [chunk], fill)
        self.assertEqual([to_float(result.value) for result in flattened(groups)], [10.0, 20.0, 3.0, 4.0])

    def test_unloaded_row_is_an_error(self):
        chunk = (Nonzero(ONE, 9, 0),) * 4
        with self.assertRaises(ValueError):
            run([Descriptor(1, 0, 4)], [chunk], [ONE] * 4)


class Lanes(unittest.TestCase):

    def test_two_lanes_split(self):
        fill = [ONE | integer(-2) << 32]
        chunks = [tuple(Nonzero(integer(value), 0, 0) for value in (1, 2, 3, 4)),
                  tuple(Nonzero(integer(value), 0, 1) for value in (1, 2, 4, 8))]
        beats = split_beats(run([Descriptor(2, 5, 1)], chunks, fill, lanes=2))
        summary = [[(r.row, r.lane, to_float(r.value)) for r in beat] for beat in beats]
        self.assertEqual(summary, [
            [(5, 0, 10.0), (5, 1, -20.0), (6, 0, 1.0), (6, 1, -2.0)],
            [(7, 0, 2.0), (7, 1, -4.0), (8, 0, 4.0), (8, 1, -8.0)],
            [(9, 0, 8.0), (9, 1, -16.0)],
        ])

    def test_packing(self):
        word = pack_beat([Result(0xABCDEF, 1, ONE, 0), Result(1, 0, bits_of(-2.0), 0)])
        self.assertEqual(f'{word:060x}', '0000000000000000000000000000004000004c00000006af37bd3f800000')
        for slot in range(4):
            field = word >> (60 * slot) & ((1 << 60) - 1)
            self.assertEqual(field >> 59, 0)
            self.assertEqual(field >> 58 & 1, int(slot < 2))
            if slot >= 2:
                self.assertEqual(field, 0)


def naive(descriptors, chunks, fill, lanes):
    """Row sums from grouping nonzeros directly, exact while every product and sum is a small integer."""
    tile = [None] * 256
    results = []
    index = 0
    fill_index = 0
    for descriptor in descriptors:
        for row in range(descriptor.load_rows):
            tile[row] = fill[fill_index + row]
        fill_index += descriptor.load_rows
        rows = []
        row = descriptor.start_row
        for position in range(descriptor.pass_chunks):
            for slot, nonzero in enumerate(chunks[index]):
                row = (row + nonzero.increment) % (1 << 24)
                if nonzero.increment or (position == 0 and slot == 0):
                    rows.append([row, [0.0] * lanes, index])
                for lane in range(lanes):
                    x = (tile[nonzero.column] >> (32 * lane)) & 0xFFFFFFFF
                    rows[-1][1][lane] += to_float(nonzero.value) * to_float(x)
                rows[-1][2] = index
            index += 1
        results += [(row, lane, sums[lane], last) for row, sums, last in rows for lane in range(lanes)]
    return results


class AgainstNaive(unittest.TestCase):

    def stream(self, rng, lanes):
        fill = []
        descriptors = []
        chunks = []
        for number in range(12):
            load_rows = rng.choice([0, 0, rng.randint(1, 256)]) if number else 256
            fill += [sum(integer(rng.choice([-3, -2, -1, 1, 2, 4])) << (32 * lane) for lane in range(lanes))
                     for _ in range(load_rows)]
            length = rng.randint(1, 30)
            descriptors.append(Descriptor(length, rng.randrange(1 << 24), load_rows))
            for _ in range(length):
                chunks.append(tuple(Nonzero(integer(rng.randint(-15, 15) or 1), rng.randrange(256),
                                            rng.choice([0, 0, 0, 1, 2, 255]))
                                    for _ in range(4)))
        return descriptors, chunks, fill

    def test_rows_and_sums(self):
        rng = random.Random(14)
        for lanes in (1, 2):
            for _ in range(30):
                descriptors, chunks, fill = self.stream(rng, lanes)
                for merge in (False, True):
                    got = [(r.row, r.lane, to_float(r.value), r.last_chunk)
                           for r in flattened(run(descriptors, chunks, fill, lanes, merge))]
                    self.assertEqual(got, naive(descriptors, chunks, fill, lanes))


def decode(vectors):
    """Descriptors and chunks of a case as the model takes them."""
    chunks = [tuple(Nonzero(word >> (48 * slot) & 0xFFFFFFFF, word >> (48 * slot + 32) & 0xFF,
                            word >> (48 * slot + 40) & 0xFF) for slot in range(4))
              for word in vectors['chunks']]
    descriptors = [Descriptor(word >> 40, word >> 16 & 0xFFFFFF, word & 0xFFFF) for word in vectors['desc']]
    return descriptors, chunks


def committed(name):
    return gen_cases.read_case(gen_cases.CASES_DIR / name)


class Generator(unittest.TestCase):

    def test_merge_dependent_case(self):
        # a first chunk closing row 11 at slot 2 groups its beats differently when merged
        def build(rng, lanes):
            chunk = tuple(Nonzero(gen_cases.integer(1), 0, increment) for increment in (0, 0, 1, 0))
            return [Descriptor(1, 10, 1), Descriptor(1, 20, 0)], [chunk, chunk], [ONE]

        gen_cases.CASES['probe'] = (build, 1)
        try:
            with self.assertRaises(ValueError):
                gen_cases.generate('probe', lanes=1)
            gen_cases.VARIED_ENDS.add('probe')
            vectors = gen_cases.generate('probe', lanes=1)
            self.assertEqual(len(vectors['expect']), 4)
        finally:
            del gen_cases.CASES['probe']
            gen_cases.VARIED_ENDS.discard('probe')

    def test_varied_ends_need_a_regrouping(self):
        # a case whose first chunks close nothing beyond slot 0 does not belong among them
        def build(rng, lanes):
            first = tuple(Nonzero(gen_cases.integer(value), 0, 0) for value in (1, 2, 3, 4))
            return [Descriptor(1, 10, 1), Descriptor(1, 20, 0)], [first, first], [ONE]

        gen_cases.CASES['probe'] = (build, 1)
        gen_cases.VARIED_ENDS.add('probe')
        try:
            with self.assertRaises(ValueError):
                gen_cases.generate('probe', lanes=1)
        finally:
            del gen_cases.CASES['probe']
            gen_cases.VARIED_ENDS.discard('probe')


class Vectors(unittest.TestCase):
    """Committed vectors decode, replay through the model and match the generator."""

    def test_cases(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                folder = gen_cases.CASES_DIR / name
                for kind in gen_cases.DIGITS:
                    first_line = (folder / f'{kind}.hex').read_text().splitlines()[0]
                    self.assertEqual(first_line, f'// generated by model/gen_cases.py, case {name}')
                vectors = gen_cases.read_case(folder)
                fresh = gen_cases.generate(name)
                for kind in gen_cases.DIGITS:
                    self.assertEqual(vectors[kind], fresh[kind], f'{name}/{kind}.hex is out of date')

                counts = vectors['counts']
                self.assertEqual(counts, [len(vectors['chunks']), len(vectors['fill']), len(vectors['desc']),
                                          len(vectors['expect']), gen_cases.LANES])
                self.assertEqual(len(vectors['lastnz']), counts[3])

                descriptors, chunks = decode(vectors)
                beats, lasts = expected(descriptors, chunks, vectors['fill'], counts[4])
                self.assertEqual(beats, vectors['expect'])
                self.assertEqual(lasts, vectors['lastnz'])

    def test_case_sizes(self):
        counts = {name: committed(name)['counts'] for name in gen_cases.CASES}
        self.assertGreaterEqual(counts['workload'][0], 2400)
        self.assertEqual(counts['short'][:3], [24, 16, 1])
        for name, (chunks, fill, descriptors, beats, lanes) in counts.items():
            self.assertEqual(lanes, 2, name)
            self.assertLess(chunks, 3000, name)
            self.assertLess(beats, 0xFFFF, name)

    def test_fill_junk_above_lanes(self):
        for name in gen_cases.CASES:
            fill = committed(name)['fill']
            self.assertTrue(any(word >> 64 for word in fill), name)
            self.assertTrue(all(word >> 128 == 0 for word in fill), name)

    def test_split_chunks(self):
        # chunks that close three or four rows at two lanes
        for name, least in (('random', 40), ('flags', 40), ('passes', 40), ('workload', 0)):
            vectors = committed(name)
            descriptors, chunks = decode(vectors)
            groups = run(descriptors, chunks, vectors['fill'], 2)
            splits = sum(len(results) > 4 for results in groups)
            if name == 'workload':
                self.assertEqual(splits, 0)
            else:
                self.assertGreaterEqual(splits, least, name)

    def test_operand_corners(self):
        # the last pass of flags gives every slot and lane each multiplier corner
        vectors = committed('flags')
        descriptors, chunks = decode(vectors)
        last = descriptors[-1]
        tile = vectors['fill'][-last.load_rows:]

        def kinds(value, x):
            significand = ((value & 0x7FFFFF) | 0x800000) * ((x & 0x7FFFFF) | 0x800000)
            dropped = 24 if significand >> 47 else 23
            rest = significand & ((1 << dropped) - 1)
            found = set()
            if rest == 1 << (dropped - 1):
                found.add(('tie', significand >> dropped & 1))
            for name, bits in (('value', value), ('x', x)):
                exponent = bits >> 23 & 0xFF
                if exponent in [0xFF ^ (1 << bit) for bit in range(8)] + [1 << bit for bit in range(8)]:
                    found.add((name, exponent))
            return found

        seen = {(slot, lane): set() for slot in range(4) for lane in range(2)}
        for chunk in chunks[-last.pass_chunks:]:
            for slot, nonzero in enumerate(chunk):
                for lane in range(2):
                    x = tile[nonzero.column] >> (32 * lane) & 0xFFFFFFFF
                    seen[slot, lane] |= kinds(nonzero.value, x)
        wanted = {('tie', 0), ('tie', 1)}
        wanted |= {(name, 0xFF ^ (1 << bit)) for name in ('value', 'x') for bit in range(8)}
        wanted |= {(name, 1 << bit) for name in ('value', 'x') for bit in range(8)}
        for place, found in seen.items():
            self.assertEqual(wanted - found, set(), place)

    def test_merges_first_chunks(self):
        # every first chunk after the load closes rows beyond slot 0, in all seven patterns
        vectors = committed('merges')
        descriptors, chunks = decode(vectors)
        patterns = set()
        wide = set()
        index = descriptors[0].pass_chunks
        for descriptor in descriptors[1:]:
            first = chunks[index]
            pattern = sum(1 << slot for slot in range(1, 4) if first[slot].increment)
            self.assertNotEqual(pattern, 0)
            patterns.add(pattern)
            if any(nonzero.increment > 1 for nonzero in first[1:]):
                wide.add(pattern)
            index += descriptor.pass_chunks
        self.assertEqual(patterns, {2 * number for number in range(1, 8)})
        self.assertEqual(wide, patterns)

        # merging regroups the beats and keeps the order of results
        fill = vectors['fill']
        token = gen_cases.ordered_results(descriptors, chunks, fill, 2)
        merged = gen_cases.ordered_results(descriptors, chunks, fill, 2, merge=True)
        self.assertEqual(token, merged)
        self.assertNotEqual(expected(descriptors, chunks, fill, 2, merge=True)[0], vectors['expect'])

    def test_idle_passes(self):
        # passes of three chunks that close one row each, and a pass end that closes the fourth
        descriptors, chunks = decode(committed('idle'))
        self.assertEqual(len(descriptors), 1 + gen_cases.IDLE_GAP_PASSES + 2 * gen_cases.IDLE_LOAD_PAIRS)
        for number, descriptor in enumerate(descriptors):
            load_only = number > gen_cases.IDLE_GAP_PASSES and (number - gen_cases.IDLE_GAP_PASSES) % 2 == 1
            self.assertEqual(descriptor.pass_chunks, 0 if load_only else 3, number)
            self.assertGreaterEqual(descriptor.load_rows, 2 if load_only else 1, number)
        vectors = committed('idle')
        groups = run(descriptors, chunks, vectors['fill'], 2)
        self.assertTrue(all(len(results) in (0, 2) for results in groups))
        self.assertEqual(len(vectors['expect']), 4 * sum(descriptor.pass_chunks > 0 for descriptor in descriptors))

    def test_workload_rows(self):
        # every row but the last of a pass, which the pass cuts, has two or more nonzeros
        descriptors, chunks = decode(committed('workload'))
        index = 0
        for descriptor in descriptors:
            lengths = []
            nonzeros = [nonzero for chunk in chunks[index:index + descriptor.pass_chunks] for nonzero in chunk]
            for position, nonzero in enumerate(nonzeros):
                if position == 0 or nonzero.increment:
                    lengths.append(0)
                lengths[-1] += 1
            index += descriptor.pass_chunks
            self.assertGreaterEqual(min(lengths[:-1] or [2]), 2)


class NonFinite(unittest.TestCase):
    """Row that each beat reports as non-finite: the row of its lowest slot with an all-ones exponent."""

    def rows(self, chunks, fill, lanes=1, start_row=40):
        return nonfinite_rows([Descriptor(len(chunks), start_row, len(fill))], chunks, fill, lanes)

    def one_row(self, values, x):
        """Rows of the two beats when row 40 holds the values on x row 1 and row 41 a single 1."""
        nonzeros = [Nonzero(bits, 1, 0) for bits in values] + [Nonzero(ONE, 0, 1)]
        return self.rows(gen_cases.chunked(nonzeros), [ONE, x])

    def test_exponent_class(self):
        for bits in (INF, INF | SIGN, QNAN, 0x7F800001, 0xFFFFFFFF):
            self.assertTrue(nonfinite(bits), f'{bits:08x}')
        for bits in (MAX, MAX | SIGN, 0, SIGN, 0x7F000000, 0x00000001, ONE):
            self.assertFalse(nonfinite(bits), f'{bits:08x}')

    def test_overflow_after_rounding(self):
        # the exact product lies below 2^128 and rounds up to it
        value, x = gen_cases.ROUND_UP_VALUE, 0x5F355335
        self.assertLess(exact_value(value) * exact_value(x), Fraction(2) ** 128)
        self.assertEqual(mul(value, x), INF)
        self.assertEqual(self.one_row([value], x), [40, None])
        self.assertEqual(self.one_row([value], x - (1 << 23)), [None, None])

        # MAX + 2^103 is a tie that rounds to even, which is upward; MAX + 2^102 stays finite
        self.assertEqual(self.one_row([MAX, power(103)], ONE), [40, None])
        self.assertEqual(self.one_row([MAX, power(102)], ONE), [None, None])
        self.assertEqual(self.one_row([MAX, MAX | SIGN], ONE), [None, None])

    def test_infinity_times_zero(self):
        self.assertEqual(self.one_row([INF], 0), [40, None])
        self.assertEqual(self.one_row([0], INF | SIGN), [40, None])
        self.assertEqual(self.one_row([SIGN], ONE), [None, None])

    def test_nan_inputs(self):
        for nan in (QNAN, 0x7F800001, 0xFFC12345):
            self.assertEqual(self.one_row([nan, ONE], ONE), [40, None])
            self.assertEqual(self.one_row([ONE], nan), [40, None])

    def test_infinity_minus_infinity(self):
        # inside the scan of one chunk
        self.assertEqual(self.one_row([INF, INF | SIGN], ONE), [40, None])

        # between partial sums of a row carried over three chunks, closed at slot 0 of the fourth
        chunks = [(Nonzero(ONE, 0, 0),) * 3 + (Nonzero(INF, 0, 0),), (Nonzero(ONE, 0, 0),) * 4,
                  (Nonzero(INF | SIGN, 0, 0),) + (Nonzero(ONE, 0, 0),) * 3,
                  (Nonzero(ONE, 0, 1),) + (Nonzero(ONE, 0, 0),) * 3]
        beats = split_beats(run([Descriptor(4, 40, 1)], chunks, [ONE]))
        self.assertEqual(beats[0], [Result(40, 0, QNAN, 2)])
        self.assertEqual(self.rows(chunks, [ONE]), [40, None])

    def test_overflow_of_partial_sums(self):
        chunks = [(Nonzero(ONE, 0, 0),) * 3 + (Nonzero(MAX, 0, 0),), (Nonzero(MAX, 0, 0),) + (Nonzero(0, 0, 0),) * 3,
                  (Nonzero(ONE, 0, 1),) + (Nonzero(ONE, 0, 0),) * 3]
        self.assertEqual(self.rows(chunks, [ONE]), [40, None])

    def test_nan_only_in_lane_1(self):
        # lane 1 of x row 1 is NaN: the beat reports the row that lane 0 shares, from slot 1
        fill = [ONE | ONE << 32, ONE | QNAN << 32]
        chunk = (Nonzero(ONE, 0, 0), Nonzero(ONE, 1, 0), Nonzero(ONE, 0, 1), Nonzero(ONE, 0, 0))
        beats = split_beats(run([Descriptor(1, 40, 2)], [chunk], fill, lanes=2))
        self.assertEqual([(result.row, result.lane, result.value) for result in beats[0]],
                         [(40, 0, integer(2)), (40, 1, QNAN)])
        self.assertEqual(nonfinite_row(beats[0]), 40)
        self.assertEqual(self.rows([chunk], fill, lanes=2), [40, None])
        self.assertEqual(self.rows([chunk], fill, lanes=1), [None, None])

    def test_lowest_slot_counts(self):
        # row 40 is finite, row 41 NaN in lane 1 and row 42 infinite in lane 0: slot 3 gives row 41
        fill = [ONE | ONE << 32, ONE | QNAN << 32, INF | ONE << 32]
        chunk = (Nonzero(ONE, 0, 0), Nonzero(ONE, 1, 1), Nonzero(ONE, 2, 1), Nonzero(ONE, 0, 1))
        beats = split_beats(run([Descriptor(1, 40, 3)], [chunk], fill, lanes=2))
        self.assertEqual([result.row for result in beats[0]], [40, 40, 41, 41])
        self.assertEqual([result.row for result in beats[1]], [42, 42])
        self.assertEqual(self.rows([chunk], fill, lanes=2), [41, 42, None])

    def test_split_beats_count_alone(self):
        # one chunk closes three rows at two lanes: infinity only in the first beat, then only in the second
        fill = [ONE | ONE << 32]
        lead = (Nonzero(ONE, 0, 0),) * 4
        first = (Nonzero(INF, 0, 1), Nonzero(ONE, 0, 1), Nonzero(ONE, 0, 1), Nonzero(ONE, 0, 0))
        second = (Nonzero(ONE, 0, 1), Nonzero(INF, 0, 1), Nonzero(ONE, 0, 1), Nonzero(ONE, 0, 0))
        self.assertEqual(self.rows([lead, first], fill, lanes=2), [41, None, None])
        self.assertEqual(self.rows([lead, second], fill, lanes=2), [None, 42, None])

    def test_packed_word(self):
        self.assertEqual(pack_nonfinite(None), 0)
        self.assertEqual(pack_nonfinite(0), 0x80000000)
        self.assertEqual(pack_nonfinite(0xFFFFFF), 0x80FFFFFF)


class NonFiniteVectors(unittest.TestCase):
    """The nonfinite case and its nonfinite.hex."""

    def test_rows_file(self):
        for name in gen_cases.NONFINITE_CASES:
            folder = gen_cases.CASES_DIR / name
            first_line = (folder / 'nonfinite.hex').read_text().splitlines()[0]
            self.assertEqual(first_line, f'// generated by model/gen_cases.py, case {name}')
            vectors = committed(name)
            self.assertEqual(vectors['nonfinite'], gen_cases.generate(name)['nonfinite'])
            self.assertEqual(len(vectors['nonfinite']), vectors['counts'][3])

            # the word of each beat follows from the expected beat alone
            for beat, word in zip(vectors['expect'], vectors['nonfinite']):
                want = 0
                for slot in range(4):
                    field = beat >> (60 * slot)
                    if field >> 58 & 1 and nonfinite(field & 0xFFFFFFFF):
                        want = 1 << 31 | field >> 34 & 0xFFFFFF
                        break
                self.assertEqual(word, want)

    def test_sections(self):
        vectors = committed('nonfinite')
        descriptors, chunks = decode(vectors)
        probes, events, bursts = gen_cases.NONFINITE_PROBES, gen_cases.NONFINITE_EVENTS, gen_cases.NONFINITE_BURSTS
        self.assertEqual(len(descriptors), 1 + probes + events + bursts + 1)
        self.assertEqual([descriptor.load_rows for descriptor in descriptors],
                         [gen_cases.NONFINITE_ROWS] + [0] * (len(descriptors) - 1))
        groups = run(descriptors, chunks, vectors['fill'], 2)
        rows = vectors['nonfinite']

        # beats of each descriptor, with the pass end that follows it
        beats_of = []
        beat = 0
        group = 0
        for number, descriptor in enumerate(descriptors):
            count = 0
            for _ in range(descriptor.pass_chunks + (number == len(descriptors) - 1)):
                count += (len(groups[group]) + 3) // 4
                group += 1
            if number + 1 < len(descriptors):
                count += (len(groups[group]) + 3) // 4
                group += 1
            beats_of.append(rows[beat:beat + count])
            beat += count
        self.assertEqual(beat, len(rows))

        # no flag in the first and last pass, and one probe beat in each probe
        self.assertFalse(any(beats_of[0]) or any(beats_of[-1]))
        for words in beats_of[1:1 + probes]:
            self.assertEqual(len(words), 2)
            self.assertTrue(words[0] and not words[1])

        # every event pass but the last has a flag, and the split beats carry one in the first only,
        # the second only and both
        event_words = beats_of[1 + probes:1 + probes + events]
        self.assertTrue(all(any(words) for words in event_words[:-1]))
        self.assertFalse(any(event_words[-1]))
        splits = set()
        for words in event_words:
            if len(words) == 3:
                splits.add((bool(words[0]), bool(words[1])))
        self.assertTrue({(False, True), (True, False), (True, True)} <= splits)

        # bursts: one flagged beat per chunk in row order, the last closed by the pass end
        for number, words in enumerate(beats_of[1 + probes + events:-1]):
            descriptor = descriptors[1 + probes + events + number]
            self.assertEqual(descriptor.pass_chunks, gen_cases.BURST_CHUNKS)
            self.assertEqual(words, [1 << 31 | (descriptor.start_row + offset) & 0xFFFFFF
                                     for offset in range(gen_cases.BURST_CHUNKS)])
        self.assertEqual(descriptors[1 + probes + events].start_row, 100)

        # the reported rows set every bit of the row field both ways
        reported = [word & 0xFFFFFF for word in rows if word]
        for bit in range(24):
            self.assertTrue(any(row >> bit & 1 for row in reported), bit)
            self.assertTrue(any(not row >> bit & 1 for row in reported), bit)



class InterruptVectors(unittest.TestCase):
    """The interrupts case: units in the testbench's order, and the chain whose pass ends it merges."""

    def setUp(self):
        self.vectors = committed('interrupts')
        self.descriptors, self.chunks = decode(self.vectors)
        self.units = ''.join(gen_cases.INTERRUPT_ORDERS) + gen_cases.INTERRUPT_STROBE_UNITS
        self.units += gen_cases.INTERRUPT_TAKE_UNITS

    def test_units(self):
        shapes = {'L': (0, gen_cases.INTERRUPT_LOAD_ROWS), 'F': (1, 0), 'X': (3, 0)}
        found = [(descriptor.pass_chunks, descriptor.load_rows) for descriptor in self.descriptors]
        self.assertEqual(found[0], (1, gen_cases.INTERRUPT_ROWS))
        self.assertEqual(found[1:1 + len(self.units)], [shapes[unit] for unit in self.units])
        self.assertEqual(found[1 + len(self.units):], [(2, 0)] * (gen_cases.INTERRUPT_MERGES + 1))

        # every later load writes x rows 0 and 1 again with the lanes they already hold
        fill = self.vectors['fill']
        lanes = (1 << 64) - 1
        for start in range(gen_cases.INTERRUPT_ROWS, len(fill), gen_cases.INTERRUPT_LOAD_ROWS):
            for row in range(gen_cases.INTERRUPT_LOAD_ROWS):
                self.assertEqual(fill[start + row] & lanes, fill[row] & lanes)

    def test_event_beats(self):
        # F and the first pass close one finite row at their pass end, and X closes its non-finite row with
        # the second chunk and a finite row at its pass end
        groups = run(self.descriptors, self.chunks, self.vectors['fill'], 2)
        index = 0
        for number, descriptor in enumerate(self.descriptors[:1 + len(self.units)]):
            if not descriptor.pass_chunks:
                continue
            own = groups[index:index + descriptor.pass_chunks + 1]
            index += descriptor.pass_chunks + 1
            rows = [nonfinite_row(results) for results in own if results]
            if descriptor.pass_chunks == 3:
                self.assertEqual([len(results) for results in own], [0, 2, 0, 2], number)
                self.assertIsNotNone(rows[0], number)
                self.assertIsNone(rows[1], number)
            else:
                self.assertEqual([len(results) for results in own], [0, 2], number)
                self.assertEqual(rows, [None], number)

    def test_merged_chain(self):
        # positions of the non-finite results in each merged group: the carried row first, then the rows
        # that the first chunk closes, split into beats of four
        groups = run(self.descriptors, self.chunks, self.vectors['fill'], 2, merge=True)
        chain = groups[-2 * gen_cases.INTERRUPT_MERGES - 1:-1:2]
        positions = [[place for place, result in enumerate(results) if nonfinite(result.value)] for results in chain]
        self.assertEqual(positions, [[2, 3], [0, 1, 3], [6], [3, 4, 5], [1, 2], [2, 3, 6], []])
        self.assertNotEqual(expected(self.descriptors, self.chunks, self.vectors['fill'], 2, merge=True)[0],
                            self.vectors['expect'])


class RoundingVectors(unittest.TestCase):
    """The rounding case: one sticky bit per product, and zero signs that only a flushed partial shows."""

    def test_single_sticky_bits(self):
        # every slot and lane multiplies a pair whose only sticky bit is each bit below the guard
        vectors = committed('rounding')
        descriptors, chunks = decode(vectors)
        tile = vectors['fill']

        def pattern(value, x):
            product = ((value & 0x7FFFFF) | 0x800000) * ((x & 0x7FFFFF) | 0x800000)
            guard = 23 if product >> 47 else 22
            rest = product & ((1 << guard) - 1)
            if product >> guard & 3 == 1 and rest and rest & (rest - 1) == 0:
                return guard, rest.bit_length() - 1
            return None

        seen = {(slot, lane): set() for slot in range(4) for lane in range(2)}
        for chunk in chunks:
            for slot, nonzero in enumerate(chunk):
                for lane in range(2):
                    found = pattern(nonzero.value, tile[nonzero.column] >> (32 * lane) & 0xFFFFFFFF)
                    if found and nonzero.value & 0x7F800000:
                        seen[slot, lane].add(found)
        for place, found in seen.items():
            self.assertEqual(set(gen_cases.STICKY_BITS) - found, set(), place)

        # each such product is a row of its own, so its rounding reaches the port unchanged
        results = flattened(run(descriptors, chunks, tile, 2))
        for result in results[:4 * len(gen_cases.STICKY_BITS) * 2]:
            nonzero = [nonzero for chunk in chunks for nonzero in chunk][result.row - descriptors[0].start_row]
            x = tile[nonzero.column] >> (32 * result.lane) & 0xFFFFFFFF
            self.assertEqual(result.value, exact_round(exact_value(nonzero.value) * exact_value(x), 0))

    def test_flushed_partials(self):
        self.assertEqual(add(gen_cases.TINY, gen_cases.TINY_BELOW), SIGN)

        # the carried rows end +0 where the +0 tail meets a partial of -0, else -0, in both lanes
        vectors = committed('rounding')
        descriptors, chunks = decode(vectors)
        results = flattened(run(descriptors, chunks, vectors['fill'], 2))
        self.assertEqual([result.value for result in results[-10:]], [0] * 8 + [SIGN] * 2)
        self.assertEqual([result.lane for result in results[-10:]], [0, 1] * 5)


def committed_one_lane(name):
    return gen_cases.read_case(gen_cases.case_root(1) / name)


class OneLaneVectors(unittest.TestCase):
    """The cases of tests/cases/lane1, for a build at LANES = 1."""

    def test_cases(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                folder = gen_cases.case_root(1) / name
                for kind in gen_cases.kinds(name):
                    first_line = (folder / f'{kind}.hex').read_text().splitlines()[0]
                    self.assertEqual(first_line, f'// generated by model/gen_cases.py --lanes 1, case {name}')
                vectors = gen_cases.read_case(folder)
                fresh = gen_cases.generate(name, lanes=1)
                for kind in gen_cases.kinds(name):
                    self.assertEqual(vectors[kind], fresh[kind], f'lane1/{name}/{kind}.hex is out of date')

                counts = vectors['counts']
                self.assertEqual(counts, [len(vectors['chunks']), len(vectors['fill']), len(vectors['desc']),
                                          len(vectors['expect']), 1])
                descriptors, chunks = decode(vectors)
                beats, lasts = expected(descriptors, chunks, vectors['fill'], 1)
                self.assertEqual(beats, vectors['expect'])
                self.assertEqual(lasts, vectors['lastnz'])

    def test_one_lane(self):
        # no chunk closes more than four results, every slot reports lane 0, and the fill words carry
        # junk in bits 127:32, which the block must not read
        for name in gen_cases.CASES:
            vectors = committed_one_lane(name)
            descriptors, chunks = decode(vectors)
            groups = run(descriptors, chunks, vectors['fill'], 1)
            self.assertLessEqual(max(len(results) for results in groups), 4, name)
            self.assertEqual(len(vectors['expect']), sum(1 for results in groups if results), name)
            for beat in vectors['expect']:
                for slot in range(4):
                    self.assertEqual(beat >> (60 * slot + 32) & 3, 0, name)
            self.assertTrue(any(word >> 64 for word in vectors['fill']), name)
            self.assertTrue(any(word >> 32 & 0xFFFFFFFF for word in vectors['fill']), name)
            self.assertTrue(all(word >> 128 == 0 for word in vectors['fill']), name)

    def test_lane_1_values_move_to_lane_0(self):
        self.assertEqual(gen_cases.tile_lanes((ONE, QNAN), 1), [QNAN])
        self.assertEqual(gen_cases.tile_lanes((INF, ONE), 1), [INF])
        self.assertEqual(gen_cases.tile_lanes((ONE, QNAN), 2), [ONE, QNAN])
        self.assertEqual(gen_cases.tile_lanes((ONE, ONE), 1), [ONE])

    def test_nonfinite_sections(self):
        # every probe closes one non-finite row, every event pass but the last is flagged, and every
        # burst chunk closes a non-finite row in row order
        vectors = committed_one_lane('nonfinite')
        descriptors, chunks = decode(vectors)
        probes, events = gen_cases.NONFINITE_PROBES, gen_cases.NONFINITE_EVENTS
        groups = run(descriptors, chunks, vectors['fill'], 1)
        words = [pack_nonfinite(nonfinite_row(results)) for results in groups]

        # groups of each descriptor: its chunks and the pass end before the next one
        groups_of = []
        index = 0
        for descriptor in descriptors:
            count = descriptor.pass_chunks + 1
            groups_of.append([word for word, results in zip(words[index:index + count], groups[index:index + count])
                              if results])
            index += count
        self.assertEqual(index, len(groups))

        for beats in groups_of[1:1 + probes]:
            self.assertEqual(len(beats), 2)
            self.assertTrue(beats[0] and not beats[1])
        event_beats = groups_of[1 + probes:1 + probes + events]
        self.assertTrue(all(any(beats) for beats in event_beats[:-1]))
        self.assertFalse(any(event_beats[-1]))
        for number, beats in enumerate(groups_of[1 + probes + events:-1]):
            descriptor = descriptors[1 + probes + events + number]
            self.assertEqual(beats, [1 << 31 | (descriptor.start_row + offset) & 0xFFFFFF
                                     for offset in range(gen_cases.BURST_CHUNKS)])

    def test_one_bit_exponents(self):
        # the last pass of flags closes one row for each partial and one for the closing segment, whose
        # sum is a value with each one-bit exponent
        vectors = committed_one_lane('flags')
        descriptors, chunks = decode(vectors)
        groups = run(descriptors, chunks, vectors['fill'], 1)
        last = descriptors[-1]
        results = flattened(groups[-last.pass_chunks:])
        exponents = [result.value >> 23 & 0xFF for result in results if result.value & 0x7FFFFFFF != ONE]
        self.assertEqual(sorted(exponents), sorted(gen_cases.ONE_BIT_EXPONENTS * 5))

    def test_interrupt_events(self):
        # each unit X closes a non-finite row with its second chunk, as at two lanes
        vectors = committed_one_lane('interrupts')
        descriptors, chunks = decode(vectors)
        groups = run(descriptors, chunks, vectors['fill'], 1)
        units = ''.join(gen_cases.INTERRUPT_ORDERS) + gen_cases.INTERRUPT_STROBE_UNITS + gen_cases.INTERRUPT_TAKE_UNITS
        index = 0
        for number, descriptor in enumerate(descriptors[:1 + len(units)]):
            if not descriptor.pass_chunks:
                continue
            own = groups[index:index + descriptor.pass_chunks + 1]
            index += descriptor.pass_chunks + 1
            rows = [nonfinite_row(results) for results in own if results]
            if descriptor.pass_chunks == 3:
                self.assertEqual([len(results) for results in own], [0, 1, 0, 1], number)
                self.assertIsNotNone(rows[0], number)
                self.assertIsNone(rows[1], number)
            else:
                self.assertEqual(rows, [None], number)


class Regenerated(unittest.TestCase):
    """Both case roots, written again, equal the committed files byte for byte."""

    def test_byte_identical(self):
        import filecmp
        import tempfile
        for lanes in (gen_cases.LANES, 1):
            with tempfile.TemporaryDirectory() as scratch:
                for name in gen_cases.CASES:
                    with self.subTest(lanes=lanes, case=name):
                        gen_cases.write_case(name, Path(scratch) / name, lanes)
                        files = sorted(path.name for path in (Path(scratch) / name).iterdir())
                        folder = gen_cases.case_root(lanes) / name
                        self.assertEqual(files, sorted(f'{kind}.hex' for kind in gen_cases.kinds(name)))
                        match, differ, errors = filecmp.cmpfiles(folder, Path(scratch) / name, files, shallow=False)
                        self.assertEqual((differ, errors), ([], []), f'{folder} differs from the generator')


if __name__ == '__main__':
    unittest.main()
