"""Expected result beats of the SpMM engine for a stream of descriptors, fill rows and chunks."""

from collections import namedtuple

from fp32 import add, mul, nonfinite

SLOTS = 4
TILE_ROWS = 256
ROW_MASK = (1 << 24) - 1
UNUSED = 0xFFFF

Nonzero = namedtuple('Nonzero', 'value column increment')
Descriptor = namedtuple('Descriptor', 'pass_chunks start_row load_rows')
Result = namedtuple('Result', 'row lane value last_chunk')


def scan(products, flags):
    """Segment sums s0..s3 of one lane in the Sklansky pairing."""
    p0, p1, p2, p3 = products
    s1 = p1 if flags[1] else add(p0, p1)
    t3 = p3 if flags[3] else add(p2, p3)
    s2 = p2 if flags[2] else add(s1, p2)
    s3 = t3 if flags[2] or flags[3] else add(s1, t3)
    return [p0, s1, s2, s3]


class Engine:
    """Issue order state: x tile, open row and its four partial sums."""

    def __init__(self, lanes=1):
        self.lanes = lanes
        self.tile = [None] * TILE_ROWS
        self.row_open = False
        self.open_row = 0
        self.partials = [[0] * 4 for _ in range(lanes)]
        self.contributions = 0
        self.row = 0
        self.last_chunk = None

    def load(self, words):
        """Write fill words into x rows 0 upward, leaving higher rows as they were."""
        for row, word in enumerate(words):
            self.tile[row] = [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(self.lanes)]

    def x(self, column, lane, index):
        if self.tile[column] is None:
            raise ValueError(f'chunk {index} reads x row {column} before any load wrote it')
        return self.tile[column][lane]

    def close_carried(self, lane, closing=None):
        a0, a1, a2, a3 = self.partials[lane]
        total = add(add(a0, a1), add(a2, a3))
        return total if closing is None else add(total, closing)

    def token(self):
        """Pass-end token: close the open row, if any, with its partials alone."""
        results = []
        if self.row_open:
            results = [Result(self.open_row, lane, self.close_carried(lane), self.last_chunk)
                       for lane in range(self.lanes)]
        self.row_open = False
        return results

    def chunk(self, nonzeros, index, start_row=None):
        """Issue one chunk; start_row is given for the first chunk of a pass."""
        flags = [nonzero.increment != 0 for nonzero in nonzeros]
        row = self.row
        if start_row is not None:
            flags[0] = True
            row = start_row

        rows = []
        for nonzero in nonzeros:
            row = (row + nonzero.increment) & ROW_MASK
            rows.append(row)

        sums = []
        for lane in range(self.lanes):
            products = [mul(nonzero.value, self.x(nonzero.column, lane, index)) for nonzero in nonzeros]
            sums.append(scan(products, flags))

        # closed rows in slot order, then lane order
        first_flag = flags.index(True) if any(flags) else None
        results = []
        for slot in range(SLOTS):
            if not flags[slot]:
                continue
            if slot == first_flag and self.row_open:
                last = index if slot else self.last_chunk
                for lane in range(self.lanes):
                    closing = sums[lane][slot - 1] if slot else None
                    results.append(Result(self.open_row, lane, self.close_carried(lane, closing), last))
            elif slot:
                for lane in range(self.lanes):
                    results.append(Result(rows[slot - 1], lane, sums[lane][slot - 1], index))

        # carried row
        if first_flag is None:
            if not self.row_open:
                raise ValueError(f'chunk {index} has no flag and no row is open')
            position = self.contributions % 4
            for lane in range(self.lanes):
                self.partials[lane][position] = add(self.partials[lane][position], sums[lane][3])
            self.contributions += 1
        else:
            self.partials = [[add(0, sums[lane][3]), 0, 0, 0] for lane in range(self.lanes)]
            self.contributions = 1
            self.open_row = rows[3]

        self.row_open = True
        self.row = rows[3]
        self.last_chunk = index
        return results


def run(descriptors, chunks, fill, lanes=1, merge=False):
    """Result list of every issued chunk and token, in issue order."""
    engine = Engine(lanes)
    groups = []
    chunk_index = 0
    fill_index = 0
    for descriptor in descriptors:
        if descriptor.load_rows > TILE_ROWS:
            raise ValueError(f'LOAD_ROWS {descriptor.load_rows} is above {TILE_ROWS}')

        # The block merges a first chunk with the pass end only when the chunk and its descriptor
        # are ready in time. With merge set, every pass without a load is taken as merged.
        mergeable = merge and descriptor.pass_chunks > 0 and descriptor.load_rows == 0
        if engine.row_open and not mergeable:
            groups.append(engine.token())

        if descriptor.load_rows:
            words = fill[fill_index:fill_index + descriptor.load_rows]
            if len(words) != descriptor.load_rows:
                raise ValueError('fill rows run out')
            engine.load(words)
            fill_index += descriptor.load_rows

        for position in range(descriptor.pass_chunks):
            if chunk_index == len(chunks):
                raise ValueError('chunks run out')
            start_row = descriptor.start_row if position == 0 else None
            groups.append(engine.chunk(chunks[chunk_index], chunk_index, start_row))
            chunk_index += 1

    if engine.row_open:
        groups.append(engine.token())
    if chunk_index != len(chunks) or fill_index != len(fill):
        raise ValueError('descriptors do not use every chunk and fill row')
    return groups


def split_beats(groups):
    """Beats of four result slots; a group of more than four takes a second beat."""
    beats = []
    for results in groups:
        for start in range(0, len(results), SLOTS):
            beats.append(results[start:start + SLOTS])
    return beats


def pack_beat(beat):
    """res_data word of one beat."""
    word = 0
    for slot, result in enumerate(beat):
        field = result.value | result.lane << 32 | result.row << 34 | 1 << 58
        word |= field << (60 * slot)
    return word


def pack_last(beat):
    """Chunk index of each slot's last nonzero, 16 bits per slot."""
    word = 0
    for slot in range(SLOTS):
        index = UNUSED
        if slot < len(beat):
            index = beat[slot].last_chunk
            if index >= UNUSED:
                raise ValueError('chunk index does not fit 16 bits')
        word |= index << (16 * slot)
    return word


def nonfinite_row(beat):
    """Row of the beat's lowest non-finite result, or None when every result is finite."""
    for result in beat:
        if nonfinite(result.value):
            return result.row
    return None


def nonfinite_rows(descriptors, chunks, fill, lanes=1, merge=False):
    """Row that each result beat reports as non-finite, None for a finite beat."""
    return [nonfinite_row(beat) for beat in split_beats(run(descriptors, chunks, fill, lanes, merge))]


def pack_nonfinite(row):
    """NONFINITE_ROW as it reads after the beat alone: bit 31 set and the row, or 0."""
    return 0 if row is None else 1 << 31 | row


def expected(descriptors, chunks, fill, lanes=1, merge=False):
    """Packed result beats and last-nonzero words."""
    beats = split_beats(run(descriptors, chunks, fill, lanes, merge))
    return [pack_beat(beat) for beat in beats], [pack_last(beat) for beat in beats]
