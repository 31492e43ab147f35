#!/usr/bin/env python3
"""Writes a random chunk stream at the datapath input (the x data register) and the result beats
that the datapath must send for it, for the unit testbench tb_datapath.sv."""
import argparse
import random

from fp_reference import fp_add, fp_mul

NEG_ZERO = 0x80000000
ROW_MASK = (1 << 24) - 1


def scan_op(a, b, covered_flag):
    return b if covered_flag else fp_add(a, b)


def scan(products, flags):
    p0, p1, p2, p3 = products
    s1 = scan_op(p0, p1, flags[1])
    t3 = scan_op(p2, p3, flags[3])
    s2 = scan_op(s1, p2, flags[2])
    s3 = scan_op(s1, t3, flags[2] or flags[3])
    return [p0, s1, s2, s3]


def carried_sum(contributions, closing):
    partial = [0, 0, 0, 0]
    for index, value in enumerate(contributions):
        partial[index % 4] = fp_add(partial[index % 4], value)
    total = fp_add(fp_add(partial[0], partial[1]), fp_add(partial[2], partial[3]))
    return total if closing is None else fp_add(total, closing)


def random_value(rng, style):
    roll = rng.random()
    if roll < 0.03:
        return rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0x00000000, 0x80000000,
                           0x00400000, 0x80000001, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000])
    if style == "cancel" and roll < 0.5:
        return rng.choice([0x4B800000, 0xCB800000, 0x3F800000, 0xBF800000])
    exponent = rng.randint(120, 134) if roll < 0.9 else rng.randint(1, 254)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


class Stream:
    def __init__(self, rng, lanes):
        self.rng = rng
        self.lanes = lanes
        self.items = []
        self.beats = []
        self.pass_ends = 0
        self.row_open = False
        self.first_of_pass = True
        self.next_row = rng.getrandbits(24)
        self.carried_row = 0
        self.contributions = [[] for _ in range(lanes)]
        self.style = "plain"

    def emit(self, values, xs, flags, row0, incs, pass_end, carry_open):
        lanes = self.lanes
        products = [[fp_mul(values[slot], xs[slot][lane]) for slot in range(4)] for lane in range(lanes)]
        sums = [scan(products[lane], flags) for lane in range(lanes)]
        rows = [row0]
        for inc in incs:
            rows.append((rows[-1] + inc) & ROW_MASK)
        results = []
        first = flags.index(1) if 1 in flags else None
        for slot in range(4):
            if not flags[slot]:
                continue
            if slot == first:
                if carry_open:
                    closing = None if slot == 0 else slot - 1
                    for lane in range(lanes):
                        segment = None if closing is None else sums[lane][closing]
                        results.append((self.carried_row, lane, carried_sum(self.contributions[lane], segment)))
            else:
                for lane in range(lanes):
                    results.append((rows[slot - 1], lane, sums[lane][slot - 1]))
        for lane in range(lanes):
            if first is not None:
                self.contributions[lane] = [sums[lane][3]]
            else:
                self.contributions[lane].append(sums[lane][3])
        self.carried_row = rows[3]
        for start in range(0, len(results), 4):
            self.beats.append(results[start:start + 4])
        if pass_end:
            self.pass_ends += 1
        ctrl = (pass_end << 53) | (carry_open << 52) | (sum(flag << slot for slot, flag in enumerate(flags)) << 48)
        ctrl |= row0 << 24
        for slot, inc in enumerate(incs):
            ctrl |= inc << (8 * slot)
        self.items.append((1, ctrl, values, xs))

    def bubble(self):
        rng = self.rng
        xs = [[rng.getrandbits(32) for _ in range(self.lanes)] for _ in range(4)]
        self.items.append((0, rng.getrandbits(54), [rng.getrandbits(32) for _ in range(4)], xs))

    def chunk(self, change_rate, pass_end=False):
        rng = self.rng
        values = [random_value(rng, self.style) for _ in range(4)]
        xs = [[random_value(rng, "plain") for _ in range(self.lanes)] for _ in range(4)]
        incs_all = [rng.choice([1, 1, 2, 3, 255]) if rng.random() < change_rate else 0 for _ in range(4)]
        flags = [1 if inc else 0 for inc in incs_all]
        if self.first_of_pass:
            flags[0] = 1
        row0 = (self.next_row + incs_all[0]) & ROW_MASK
        carry_open = 1 if self.row_open else 0
        self.emit(values, xs, flags, row0, incs_all[1:], 1 if pass_end else 0, carry_open)
        self.next_row = (row0 + sum(incs_all[1:])) & ROW_MASK
        self.row_open = True
        self.first_of_pass = False

    def token(self):
        xs = [[self.rng.getrandbits(32) for _ in range(self.lanes)] for _ in range(4)]
        self.emit([0, 0, 0, 0], xs, [1, 0, 0, 0], self.next_row, [0, 0, 0], 1, 1 if self.row_open else 0)
        self.row_open = False
        self.first_of_pass = True
        self.next_row = self.rng.getrandbits(24)

    def new_pass_merged(self):
        self.first_of_pass = True
        self.next_row = self.rng.getrandbits(24)
        self.chunk(0.3, pass_end=True)


def beat_word(beat, lanes):
    word = 0
    for slot, (row, lane, value) in enumerate(beat):
        field = value | (lane << 32) | (row << 34) | (1 << 58)
        word |= field << (60 * slot)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--chunks", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("chunks_file")
    parser.add_argument("expect_file")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    stream = Stream(rng, args.lanes)
    produced = 0
    while produced < args.chunks:
        roll = rng.random()
        if roll < 0.1:
            stream.bubble()
            continue
        if roll < 0.13:
            stream.token()
        elif roll < 0.16 and stream.row_open:
            stream.new_pass_merged()
        else:
            stream.style = "cancel" if rng.random() < 0.2 else "plain"
            stream.chunk(rng.choice([0.0, 0.0, 0.1, 0.3, 0.6, 0.9]))
        produced += 1
    if stream.row_open:
        stream.token()
    for _ in range(40):
        stream.bubble()
    x_digits = 8 * args.lanes
    with open(args.chunks_file, "w") as handle:
        handle.write(f"// datapath_vectors.py --lanes {args.lanes} --seed {args.seed}: valid ctrl v0..v3 x0..x3\n")
        for valid, ctrl, values, xs in stream.items:
            x_words = []
            for slot in range(4):
                word = 0
                for lane in range(args.lanes):
                    word |= xs[slot][lane] << (32 * lane)
                x_words.append(f"{word:0{x_digits}x}")
            handle.write(f"{valid:x} {ctrl:014x} " + " ".join(f"{v:08x}" for v in values) + " " + " ".join(x_words) + "\n")
    with open(args.expect_file, "w") as handle:
        handle.write(f"// datapath_vectors.py --lanes {args.lanes} --seed {args.seed}: beats, pass ends {stream.pass_ends}\n")
        for beat in stream.beats:
            handle.write(f"{beat_word(beat, args.lanes):060x}\n")
    print(f"{len(stream.items)} items, {len(stream.beats)} beats, {stream.pass_ends} pass ends")


if __name__ == "__main__":
    main()
