# ============================================================================
# dcmp_model.py
# Bit-exact reference model of Jishui-DCMP
# ============================================================================

import math
from dataclasses import dataclass, field

# ============================================================================
# Format constants
# ============================================================================

TILES        = 8
LANES        = 8
STATES       = 4
RANGES       = 16
CHUNK_VALUES = 4096
LANE_STEPS   = 64
OUT_BEATS    = 64

SCALE_BITS   = 12
TOTAL_FREQ   = 1 << SCALE_BITS
MAX_FREQ     = TOTAL_FREQ - 1
SLOT_MASK    = TOTAL_FREQ - 1
STATE_LOW    = 1 << 16
STATE_BITS   = 24
STATE_MASK   = (1 << STATE_BITS) - 1
MAX_NB       = 7
MAX_RENORM   = 2

WORD_BITS    = 128
WORD_MASK    = (1 << WORD_BITS) - 1
BEAT_BITS    = 1024
TABLE_WORDS  = 4
STATE_WORDS  = 6
RAW_WORDS    = 32
STATE_WORD   = TABLE_WORDS
RAW_WORD     = STATE_WORD + STATE_WORDS
SEGMENT_WORD = RAW_WORD + RAW_WORDS
LEN_MIN      = 42
LEN_MAX      = 128

HDR_ERR      = 1 << 0
FRAME_ERR    = 1 << 1
TILE_ERR     = 1 << 2
LANE_ERR     = 1 << 3
STATE_ERR    = 1 << 4
TILE_ERRORS  = TILE_ERR | LANE_ERR | STATE_ERR

# ============================================================================
# Value mapping and BF16 fields
# ============================================================================


def value_tile(value_number, rotate=True):
    if rotate:
        return ((value_number >> 3) + (value_number >> 6)) & 7
    return (value_number >> 3) & 7


def value_index(tile, lane, step, rotate=True):
    group = (tile - step) & 7 if rotate else tile
    return 64 * step + 8 * group + lane


def exponent_of(value):
    return (value >> 7) & 0xFF


def raw_of(value):
    return ((value >> 8) & 0x80) | (value & 0x7F)


def reassemble(raw, exponent):
    return ((raw & 0x80) << 8) | ((exponent & 0xFF) << 7) | (raw & 0x7F)


def words_to_bits(words):
    bits = 0
    for index, word in enumerate(words):
        bits |= (word & WORD_MASK) << (WORD_BITS * index)
    return bits


def bits_to_words(bits, count):
    return [(bits >> (WORD_BITS * index)) & WORD_MASK for index in range(count)]


# ============================================================================
# Table set
# ============================================================================


@dataclass
class TableSet:
    freq:    list
    base:    list
    nb:      list
    seg_len: list = field(default_factory=lambda: [0] * LANES)

    def cum(self):
        cum = [0]
        for freq in self.freq:
            cum.append(cum[-1] + freq)
        return cum

    def pack(self):
        bits = 0
        for s in range(RANGES):
            bits |= (self.freq[s] & 0xFFF) << (12 * s)
            bits |= (self.base[s] & 0xFF) << (192 + 8 * s)
            bits |= (self.nb[s] & 0x7) << (320 + 4 * s)
        for lane in range(LANES):
            bits |= (self.seg_len[lane] & 0xFF) << (384 + 8 * lane)
        return bits

    def words(self):
        return bits_to_words(self.pack(), TABLE_WORDS)

    @classmethod
    def unpack(cls, bits):
        freq = [(bits >> (12 * s)) & 0xFFF for s in range(RANGES)]
        base = [(bits >> (192 + 8 * s)) & 0xFF for s in range(RANGES)]
        nb = [(bits >> (320 + 4 * s)) & 0x7 for s in range(RANGES)]
        seg_len = [(bits >> (384 + 8 * lane)) & 0xFF for lane in range(LANES)]
        return cls(freq, base, nb, seg_len)


def covers(base, nb, exponent):
    return ((exponent - base) & 0xFF) < (1 << nb)


# ============================================================================
# Table choice
# ============================================================================


def plan_ranges(exponents, limit=RANGES):
    """Choose up to limit ranges (base, nb) that cover every exponent given.

    A dynamic program over the sorted distinct exponents splits them into runs,
    one range per run, and minimises the estimated cost of the range index
    (its entropy) plus the offset bits.
    """
    counts = {}
    for exponent in exponents:
        counts[exponent] = counts.get(exponent, 0) + 1
    distinct = sorted(counts)
    total = len(exponents)
    size = len(distinct)
    prefix = [0]
    for exponent in distinct:
        prefix.append(prefix[-1] + counts[exponent])

    # run costs
    run_cost = {}
    for last in range(size):
        for first in range(last, -1, -1):
            span = distinct[last] - distinct[first] + 1
            if span > (1 << MAX_NB):
                break
            count = prefix[last + 1] - prefix[first]
            nb = (span - 1).bit_length()
            run_cost[first, last] = count * (math.log2(total / count) + nb)

    # dynamic program over runs
    infinite = float("inf")
    best = [[infinite] * (size + 1) for _ in range(limit + 1)]
    choice = [[0] * (size + 1) for _ in range(limit + 1)]
    best[0][0] = 0.0
    for ranges in range(1, limit + 1):
        for end in range(1, size + 1):
            for first in range(end - 1, -1, -1):
                cost = run_cost.get((first, end - 1))
                if cost is None:
                    break
                candidate = best[ranges - 1][first] + cost
                if candidate < best[ranges][end]:
                    best[ranges][end] = candidate
                    choice[ranges][end] = first
    ranges = min(range(1, limit + 1), key=lambda count: best[count][size])

    # back-track
    result = []
    end = size
    while ranges > 0:
        first = choice[ranges][end]
        span = distinct[end - 1] - distinct[first] + 1
        result.append((distinct[first], (span - 1).bit_length()))
        end = first
        ranges -= 1
    return sorted(result)


def normalise(counts, fixed=None, avoid=None):
    """Scale range counts to frequencies that add up to exactly 4096.

    Every range with a count gets at least 1 and at most 4095. Ranges in fixed
    keep the given frequency. With avoid, no range with a count ends on the
    frequency that avoid gives for it.
    """
    fixed = fixed or {}
    freq = [0] * RANGES
    for s, value in fixed.items():
        freq[s] = value
    free = [s for s in range(RANGES) if counts[s] > 0 and s not in fixed]
    budget = TOTAL_FREQ - sum(fixed.values())
    total = sum(counts[s] for s in free)
    for s in free:
        freq[s] = max(1, round(counts[s] * budget / total))

    # exact sum
    while sum(freq) != TOTAL_FREQ:
        if sum(freq) < TOTAL_FREQ:
            s = max((s for s in free if freq[s] < MAX_FREQ), key=lambda s: counts[s] / freq[s])
            freq[s] += 1
        else:
            s = min((s for s in free if freq[s] > 1), key=lambda s: counts[s] / freq[s])
            freq[s] -= 1

    # frequencies to avoid
    if avoid is not None:
        for _ in range(4 * RANGES):
            clashes = [s for s in free if freq[s] == avoid[s]]
            if not clashes:
                break
            s = clashes[0]
            step = -1 if freq[s] > 1 else 1
            partners = [r for r in free if r != s and 1 <= freq[r] - step <= MAX_FREQ and freq[r] - step != avoid[r]]
            partner = max(partners, key=lambda r: freq[r])
            freq[s] += step
            freq[partner] -= step
        if any(freq[s] == avoid[s] for s in free):
            raise ValueError("no frequency set avoids the previous one")
    return freq


def build_table(exponents, layout=None, fixed=None, avoid=None, keep_all=False):
    """Make a table set for a tile and the range of each exponent.

    layout lists (base, nb) for slots 0 to 15, None for an empty slot, and is
    planned from the exponents when not given. An exponent takes the narrowest
    range that covers it, the lowest slot on a tie. With keep_all, every slot
    of the layout gets a frequency of at least 1 even if no exponent uses it.
    """
    if layout is None:
        layout = plan_ranges(exponents)
    layout = list(layout) + [None] * (RANGES - len(layout))

    # assignment
    symbol_of = {}
    for exponent in sorted(set(exponents)):
        candidates = [s for s in range(RANGES) if layout[s] is not None and covers(*layout[s], exponent)]
        if not candidates:
            raise ValueError(f"exponent {exponent} is not covered")
        symbol_of[exponent] = min(candidates, key=lambda s: (layout[s][1], s))
    counts = [0] * RANGES
    for exponent in exponents:
        counts[symbol_of[exponent]] += 1
    if keep_all:
        counts = [max(count, 1) if layout[s] is not None else 0 for s, count in enumerate(counts)]

    # one range only
    used = [s for s in range(RANGES) if counts[s] > 0]
    if len(used) == 1 and not fixed:
        s = used[0]
        spare = layout.index(None)
        base, nb = layout[s]
        layout[spare] = ((base + (1 << nb)) & 0xFF, 0)
        freq = [0] * RANGES
        freq[s] = MAX_FREQ
        freq[spare] = 1
    else:
        freq = normalise(counts, fixed, avoid)

    base = [layout[s][0] if layout[s] is not None else 0 for s in range(RANGES)]
    nb = [layout[s][1] if layout[s] is not None else 0 for s in range(RANGES)]
    return TableSet(freq, base, nb), symbol_of


# ============================================================================
# Bit streams
# ============================================================================


class BitWriter:
    def __init__(self):
        self.bits = 0
        self.length = 0

    def put(self, value, width):
        self.bits |= (value & ((1 << width) - 1)) << self.length
        self.length += width


class SegmentReader:
    """Lane segment reader that returns zeros past the end of the segment.

    available is the part of the segment that lies inside the sub-stream, so
    a reader never touches a word of another sub-stream.
    """

    def __init__(self, words, start, seg_len, available):
        self.bits = words_to_bits(words[start:start + available])
        self.start = start
        self.limit = WORD_BITS * seg_len
        self.available = WORD_BITS * available
        self.position = 0
        self.overrun = False
        self.touched = set()

    def take(self, width):
        if width == 0:
            return 0
        end = self.position + width
        if end > self.limit:
            self.overrun = True
        for word in range(self.position // WORD_BITS, (min(end, self.available) + WORD_BITS - 1) // WORD_BITS):
            self.touched.add(self.start + word)
        value = (self.bits >> self.position) & ((1 << width) - 1)
        self.position = end
        return value


# ============================================================================
# Encoder
# ============================================================================


@dataclass
class EncodedTile:
    words:        list
    table:        TableSet
    segment_bits: list
    max_renorm:   int


@dataclass
class EncodedChunk:
    values:     list
    tiles:      list
    rotate:     bool = True

    def substreams(self):
        return [tile.words for tile in self.tiles]

    def lengths(self):
        return [len(tile.words) for tile in self.tiles]

    def bits_per_value(self):
        return coded_bits_per_value([tile.segment_bits for tile in self.tiles])


def encode_lane(symbols, offsets, table):
    cum = table.cum()
    states = [STATE_LOW] * STATES
    renorm = [None] * LANE_STEPS

    # backward pass
    for step in reversed(range(LANE_STEPS)):
        s = symbols[step]
        freq = table.freq[s]
        state = states[step & 3]
        emitted = []
        while state >= freq << SCALE_BITS:
            emitted.append(state & 0xFF)
            state >>= 8
        states[step & 3] = ((state // freq) << SCALE_BITS) + state % freq + cum[s]
        renorm[step] = emitted[::-1]

    # segment in decode order
    writer = BitWriter()
    for step in range(LANE_STEPS):
        writer.put(offsets[step], table.nb[symbols[step]])
        for byte in renorm[step]:
            writer.put(byte, 8)
    max_renorm = max(len(emitted) for emitted in renorm)
    return states, writer, max_renorm


def encode_tile(lane_values, table, symbol_of):
    state_bits = 0
    raw_bits = 0
    segments = []
    segment_bits = []
    max_renorm = 0
    for lane in range(LANES):
        exponents = [exponent_of(value) for value in lane_values[lane]]
        symbols = [symbol_of[exponent] for exponent in exponents]
        offsets = [(exponent - table.base[s]) & 0xFF for exponent, s in zip(exponents, symbols)]
        states, writer, lane_renorm = encode_lane(symbols, offsets, table)
        for i, state in enumerate(states):
            state_bits |= state << (24 * (4 * lane + i))
        for step, value in enumerate(lane_values[lane]):
            raw_bits |= raw_of(value) << (8 * (8 * step + lane))
        seg_len = (writer.length + WORD_BITS - 1) // WORD_BITS
        segments.append(bits_to_words(writer.bits, seg_len))
        segment_bits.append(writer.length)
        max_renorm = max(max_renorm, lane_renorm)

    table.seg_len = [len(segment) for segment in segments]
    words = table.words() + bits_to_words(state_bits, STATE_WORDS) + bits_to_words(raw_bits, RAW_WORDS)
    for segment in segments:
        words += segment
    return EncodedTile(words, table, segment_bits, max_renorm)


def tile_values(values, tile, rotate=True):
    return [[values[value_index(tile, lane, step, rotate)] for step in range(LANE_STEPS)] for lane in range(LANES)]


def encode_chunk(values, layouts=None, fixed=None, avoid=None, keep_all=False, rotate=True):
    """Encode 4,096 BF16 values into eight sub-streams.

    layouts, fixed and avoid are optional lists with one entry per tile, passed
    to build_table.
    """
    if len(values) != CHUNK_VALUES:
        raise ValueError("a chunk holds 4096 values")
    tiles = []
    for tile in range(TILES):
        lane_values = tile_values(values, tile, rotate)
        exponents = [exponent_of(value) for lane in lane_values for value in lane]
        table, symbol_of = build_table(
            exponents,
            layouts[tile] if layouts else None,
            fixed[tile] if fixed else None,
            avoid[tile] if avoid else None,
            keep_all,
        )
        tiles.append(encode_tile(lane_values, table, symbol_of))
    return EncodedChunk(list(values), tiles, rotate)


def coded_bits_per_value(segment_bits):
    """Initial states plus the lane segment bits that the decoder takes, per value."""
    state_bits = TILES * LANES * STATES * STATE_BITS
    return (state_bits + sum(sum(lanes) for lanes in segment_bits)) / CHUNK_VALUES


# ============================================================================
# Decoder
# ============================================================================


@dataclass
class DecodedTile:
    values:       list
    status:       int
    reads:        int
    words:        int
    table:        TableSet
    segment_bits: list
    max_renorm:   int
    ranges:       list = None


def decode_tile(words):
    """Decode one sub-stream of len_t words as the tile does.

    A tile that fails the table check reports TILE_ERR alone for the chunk,
    since its segment bounds and frequencies cannot be trusted.
    """
    length = len(words)
    table = TableSet.unpack(words_to_bits(words[:TABLE_WORDS]))
    cum = table.cum()
    state_bits = words_to_bits(words[STATE_WORD:RAW_WORD])
    raw_bits = words_to_bits(words[RAW_WORD:SEGMENT_WORD])
    touched = set(range(min(length, SEGMENT_WORD)))

    # table check
    table_error = sum(table.freq) != TOTAL_FREQ or SEGMENT_WORD + sum(table.seg_len) != length

    values = [[0] * LANE_STEPS for _ in range(LANES)]
    ranges = [[0] * LANE_STEPS for _ in range(LANES)]
    segment_bits = []
    lane_error = False
    state_error = False
    max_renorm = 0
    start = SEGMENT_WORD
    for lane in range(LANES):
        seg_len = table.seg_len[lane]
        available = max(0, min(seg_len, length - start))
        reader = SegmentReader(words, start, seg_len, available)
        states = [(state_bits >> (24 * (4 * lane + i))) & STATE_MASK for i in range(STATES)]

        for step in range(LANE_STEPS):
            i = step & 3
            state = states[i]

            # range search
            slot = state & SLOT_MASK
            s = sum(1 for boundary in cum[1:RANGES] if boundary <= slot)
            ranges[lane][step] = s

            # multiply-add
            state = table.freq[s] * (state >> SCALE_BITS) + slot - cum[s]

            # offset
            offset = reader.take(table.nb[s])

            # renormalise
            renorm = 0
            while state < STATE_LOW and renorm < MAX_RENORM:
                state = (state << 8) | reader.take(8)
                renorm += 1
            states[i] = state & STATE_MASK
            max_renorm = max(max_renorm, renorm)

            # reassemble
            raw = (raw_bits >> (8 * (8 * step + lane))) & 0xFF
            values[lane][step] = reassemble(raw, table.base[s] + offset)

        lane_error |= reader.overrun
        state_error |= any(state != STATE_LOW for state in states)
        touched |= reader.touched
        segment_bits.append(reader.position)
        start += seg_len

    if table_error:
        status = TILE_ERR
    else:
        status = (LANE_ERR if lane_error else 0) | (STATE_ERR if state_error else 0)
    return DecodedTile(values, status, len(touched), length, table, segment_bits, max_renorm, ranges)


@dataclass
class DecodedChunk:
    values: list
    status: int
    tiles:  list

    def bits_per_value(self):
        return coded_bits_per_value([tile.segment_bits for tile in self.tiles])


def decode_chunk(substreams):
    values = [0] * CHUNK_VALUES
    tiles = []
    status = 0
    for tile, words in enumerate(substreams):
        result = decode_tile(words)
        for lane in range(LANES):
            for step in range(LANE_STEPS):
                values[value_index(tile, lane, step)] = result.values[lane][step]
        status |= result.status
        tiles.append(result)
    return DecodedChunk(values, status, tiles)


def output_beats(values):
    beats = []
    for beat in range(OUT_BEATS):
        data = 0
        for m in range(64):
            data |= values[64 * beat + m] << (16 * m)
        beats.append(data)
    return beats


# ============================================================================
# Sub-stream report
# ============================================================================


def chunk_report(substreams, decoded=None):
    """Words and ring reads of each sub-stream, input beats and coded bits per value.

    Every word of a sub-stream has exactly one reader (header parser, raw
    buffer or one lane) and is read once, so a good sub-stream's reads equal
    its words. The reads given here are the words that the decode model
    touches, which checks that rule rather than assuming it.
    """
    if decoded is None:
        decoded = decode_chunk(substreams)
    return {
        "words":          [len(words) for words in substreams],
        "reads":          [tile.reads for tile in decoded.tiles],
        "beats":          1 + max(len(words) for words in substreams),
        "bits_per_value": decoded.bits_per_value(),
    }


# ============================================================================
# Input beats and framing
# ============================================================================


@dataclass
class Beat:
    first: int
    last:  int
    data:  int


def header_data(lengths, reserved=0):
    data = reserved << 64
    for tile, length in enumerate(lengths):
        data |= (length & 0xFF) << (8 * tile)
    return data


def header_lengths(data):
    return [(data >> (8 * tile)) & 0xFF for tile in range(TILES)]


def chunk_beats(substreams, lengths=None, reserved=0, padding=None):
    """Header beat and data beats of a chunk, in_last on the final data beat.

    padding gives the word for beat j and tile t where the sub-stream has no
    word, and is zero when not given.
    """
    if lengths is None:
        lengths = [len(words) for words in substreams]
    beats = [Beat(1, 0, header_data(lengths, reserved))]
    count = max(lengths)
    for j in range(count):
        data = 0
        for tile, words in enumerate(substreams):
            if j < lengths[tile] and j < len(words):
                word = words[j]
            else:
                word = padding(j, tile) if padding else 0
            data |= (word & WORD_MASK) << (WORD_BITS * tile)
        beats.append(Beat(0, int(j == count - 1), data))
    return beats


@dataclass
class ChunkEntry:
    header:  int
    span:    int = 0
    output:  int = None
    status:  int = 0
    lengths: list = None
    data:    list = field(default_factory=list)
    decoded: DecodedChunk = None

    def substreams(self):
        return [[(self.data[j] >> (WORD_BITS * tile)) & WORD_MASK for j in range(self.lengths[tile])] for tile in range(TILES)]


@dataclass
class StreamResult:
    entries:   list
    expect:    list
    status:    int
    chunks_in: int
    dropped:   int
    errors:    int
    open:      ChunkEntry = None


def frame_beats(beats):
    """The dispatcher's framing over a list of beats.

    In state data a beat with in_first is taken as a header whatever its
    in_last. An illegal header beat is dropped in state search, so DROPPED
    counts it, and it is not a discarded chunk, so ERRORS does not.
    """
    entries = []
    dropped = 0
    current = None
    for index, beat in enumerate(beats):
        if current is not None:
            if beat.first:
                current.span = index - current.header
                current.status = FRAME_ERR
                current = None
            else:
                current.data.append(beat.data)
                final = len(current.data) == max(current.lengths)
                if final or beat.last:
                    current.span = index + 1 - current.header
                    if not (final and beat.last):
                        current.status = FRAME_ERR
                    current = None
                continue

        # state search
        if not beat.first:
            dropped += 1
            continue
        lengths = header_lengths(beat.data)
        legal = not beat.last and all(LEN_MIN <= length <= LEN_MAX for length in lengths)
        entry = ChunkEntry(index, lengths=lengths)
        entries.append(entry)
        if legal:
            current = entry
        else:
            entry.span = 1
            entry.status = HDR_ERR
            dropped += 1
    return entries, dropped, current


def run_stream(beats):
    """Framing, tile decode and the status and counters that result."""
    entries, dropped, current = frame_beats(beats)
    expect = []
    status = 0
    chunks_in = 0
    errors = 0
    for entry in entries:
        if entry is current:
            continue
        if entry.status & FRAME_ERR:
            errors += 1
        elif not entry.status & HDR_ERR:
            entry.decoded = decode_chunk(entry.substreams())
            entry.status = entry.decoded.status
            entry.output = chunks_in
            chunks_in += 1
            if entry.status & TILE_ERRORS:
                errors += 1
                expect += [0] * OUT_BEATS
            else:
                expect += output_beats(entry.decoded.values)
        status |= entry.status
    return StreamResult(entries, expect, status, chunks_in, dropped, errors, current)
