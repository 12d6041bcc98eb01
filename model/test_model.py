# ============================================================================
# test_model.py
# Self-check of the reference model and the case files
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dcmp_model as model
import gen_cases

# ============================================================================
# Helpers
# ============================================================================


def random_chunk(rng, kind):
    values = []
    for _ in range(model.CHUNK_VALUES):
        if kind == "uniform":
            exponent = rng.randrange(256)
        elif kind == "narrow":
            exponent = gen_cases.peaked_exponent(rng, 0.7)
        elif kind == "edges":
            exponent = rng.choice([0, 1, 2, 127, 128, 253, 254, 255])
        else:
            exponent = gen_cases.peaked_exponent(rng, 2.5)
        values.append(gen_cases.bf16(rng, exponent))
    return values


def decode_clean(encoded):
    decoded = model.decode_chunk(encoded.substreams())
    assert decoded.status == 0, f"status 0x{decoded.status:02x}"
    assert decoded.values == encoded.values
    for tile in decoded.tiles:
        assert tile.reads == tile.words
    return decoded


def check_table(table):
    used = [s for s in range(model.RANGES) if table.freq[s] > 0]
    assert sum(table.freq) == model.TOTAL_FREQ
    assert all(1 <= table.freq[s] <= model.MAX_FREQ for s in used)
    assert all(0 <= nb <= model.MAX_NB for nb in table.nb)
    return used


# ============================================================================
# Encoder and decoder
# ============================================================================


def test_round_trip():
    rng = random.Random(11)
    for kind in ["peaked", "narrow", "uniform", "edges"]:
        encoded = model.encode_chunk(random_chunk(rng, kind))
        for tile in encoded.tiles:
            check_table(tile.table)
            assert len(tile.words) == model.SEGMENT_WORD + sum(tile.table.seg_len)
        decode_clean(encoded)


def test_round_trip_unrotated():
    rng = random.Random(12)
    encoded = model.encode_chunk(random_chunk(rng, "peaked"), rotate=False)
    for tile, words in enumerate(encoded.substreams()):
        result = model.decode_tile(words)
        assert result.status == 0
        for lane in range(model.LANES):
            for step in range(model.LANE_STEPS):
                assert result.values[lane][step] == encoded.values[model.value_index(tile, lane, step, rotate=False)]


def test_mapping():
    seen = set()
    for v in range(model.CHUNK_VALUES):
        tile = model.value_tile(v)
        lane = v & 7
        step = v >> 6
        assert model.value_index(tile, lane, step) == v
        seen.add((tile, lane, step))
        assert (tile - step) & 7 == (v >> 3) & 7
    assert len(seen) == model.CHUNK_VALUES


def test_table_pack():
    rng = random.Random(13)
    for _ in range(20):
        table = model.TableSet(
            [rng.randrange(4096) for _ in range(16)],
            [rng.randrange(256) for _ in range(16)],
            [rng.randrange(8) for _ in range(16)],
            [rng.randrange(256) for _ in range(8)],
        )
        bits = table.pack()
        assert bits >> 448 == 0
        assert all((bits >> (320 + 4 * s + 3)) & 1 == 0 for s in range(16))
        assert model.TableSet.unpack(bits) == table


def test_normalise():
    rng = random.Random(14)
    for _ in range(200):
        counts = [rng.choice([0, 0, 1, 2, 5, 40, 300]) for _ in range(16)]
        if sum(counts) == 0 or sum(1 for count in counts if count) < 2:
            continue
        freq = model.normalise(counts)
        assert sum(freq) == model.TOTAL_FREQ
        for count, value in zip(counts, freq):
            assert (value == 0) == (count == 0)
            assert value <= model.MAX_FREQ
        avoid = list(freq)
        moved = model.normalise(counts, avoid=avoid)
        assert sum(moved) == model.TOTAL_FREQ
        assert all(moved[s] != avoid[s] for s in range(16) if counts[s])


def test_single_range():
    table, symbol_of = model.build_table([77] * 512)
    used = check_table(table)
    assert sorted(table.freq[s] for s in used) == [1, model.MAX_FREQ]
    assert table.freq[symbol_of[77]] == model.MAX_FREQ


def test_decode_step():
    # step 0 of lane 0 by hand, freq 2048 at ranges 0 and 1
    table = model.TableSet([2048, 2048] + [0] * 14, [10, 20] + [0] * 14, [0, 3] + [0] * 14, [1] + [0] * 7)
    state = 0x123C56
    slot = state & 0xFFF
    assert slot >= 2048
    assert 2048 * (state >> 12) + slot - 2048 >= model.STATE_LOW
    states = [state] + [model.STATE_LOW] * 31
    state_bits = sum(value << (24 * index) for index, value in enumerate(states))
    words = table.words() + model.bits_to_words(state_bits, 6) + [0xA5] + [0] * 31 + [0b101]
    result = model.decode_tile(words)
    assert result.values[0][0] == model.reassemble(0xA5, 20 + 0b101) == 0x8CA5


# ============================================================================
# Special table cases
# ============================================================================


def test_special_cases():
    chunks = [chunk for _, chunk in gen_cases.special_chunks()]
    starve = len(chunks) - gen_cases.STARVE_CHUNKS
    window = starve - gen_cases.SCRIPT_DRY_CHUNKS - gen_cases.SCRIPT_LATE_CHUNKS
    gap = window - 2 * gen_cases.GAP_PAIRS
    padded = gap - gen_cases.PADDED_CHUNKS
    decoded = [decode_clean(chunk) for chunk in chunks[:padded]]

    # all zero
    for index in [0, 5, 6, 7, 8, 9, 10]:
        for tile in chunks[index].tiles:
            used = check_table(tile.table)
            assert sorted(tile.table.freq[s] for s in used) == [1, model.MAX_FREQ]
            assert tile.table.seg_len == [0] * model.LANES
            assert len(tile.words) == 42
        assert decoded[index].values == [0] * model.CHUNK_VALUES

    # top range empty
    for tile in chunks[1].tiles:
        used = check_table(tile.table)
        assert used == list(range(15))

    # empty ranges in the middle
    for tile in chunks[2].tiles:
        used = check_table(tile.table)
        assert used == [0, 1, 2, 3, 4, 5, 10, 11, 12, 13, 14, 15]

    # nb = 7 and a range that wraps
    wrapped = 0
    for tile, result in zip(chunks[3].tiles, decoded[3].tiles):
        check_table(tile.table)
        assert sum(1 for s in range(16) if tile.table.nb[s] == 7 and tile.table.freq[s] > 0) == 2
        wrapped += sum(1 for lane in result.values for value in lane if model.exponent_of(value) < 64)
    assert wrapped > 0

    # two renormalisation bytes
    for tile, result in zip(chunks[4].tiles, decoded[4].tiles):
        check_table(tile.table)
        assert tile.table.freq[14] == 1 and tile.table.freq[15] == 2
    assert max(result.max_renorm for result in decoded[4].tiles) == 2

    # unread words at the segment ends
    for chunk in chunks[padded:gap]:
        result = model.decode_chunk(chunk.substreams())
        assert result.status == 0
        assert result.values == chunk.values
        for tile in result.tiles:
            assert tile.reads == tile.words - gen_cases.PADDED_WORDS * model.LANES
            for bits in tile.segment_bits:
                assert gen_cases.PADDED_END[0] <= bits % model.WORD_BITS <= gen_cases.PADDED_END[1]

    # header-gap pairs, word 1 of each table set against the two before
    word_one = []
    for index, chunk in enumerate(chunks[gap:window]):
        heavy = index % 2 == 0
        result = model.decode_chunk(chunk.substreams())
        assert result.status == 0
        assert result.values == chunk.values
        for tile, decoded_tile in zip(chunk.tiles, result.tiles):
            check_table(tile.table)
            assert tile.table.words()[1] == chunk.tiles[0].table.words()[1]
            assert decoded_tile.reads == decoded_tile.words - (0 if heavy else model.LANES)
            for lane in decoded_tile.values:
                for step, value in enumerate(lane):
                    rare = heavy and step < gen_cases.GAP_HEAVY_STEPS
                    assert (model.exponent_of(value) != gen_cases.GAP_CHEAP) == rare
        word_one.append((chunk.tiles[0].table.pack() >> model.WORD_BITS) & ((1 << 64) - 1))
    for index in range(1, len(word_one)):
        assert word_one[index] != word_one[index - 1]
        assert index < 2 or word_one[index] != word_one[index - 2]

    # lane windows at the change of segment
    lane = gen_cases.SCRIPT_LANE
    for index, chunk in enumerate(chunks[window:starve]):
        dry = index < gen_cases.SCRIPT_DRY_CHUNKS
        result = model.decode_chunk(chunk.substreams())
        assert result.status == 0
        assert result.values == chunk.values
        for decoded_tile in result.tiles:
            bits = [gen_cases.step_bits(decoded_tile.ranges[number], decoded_tile.table) for number in range(model.LANES)]
            unread = [decoded_tile.table.seg_len[number] - (sum(bits[number]) + model.WORD_BITS - 1) // model.WORD_BITS
                      for number in range(model.LANES)]
            assert decoded_tile.reads == decoded_tile.words - sum(unread)
            if dry:
                assert unread == [2] * (lane + 1) + [0] * (model.LANES - lane - 1)
                assert any(sum(bits[lane][:first]) == gen_cases.SCRIPT_DRY
                           and bits[lane][first] == bits[lane][first + 1] == gen_cases.SCRIPT_WIDE
                           for first in gen_cases.SCRIPT_FIRST)
            else:
                assert unread == [2 if number == lane else 0 for number in range(model.LANES)]
                ends = [sum(bits[lane][:step + 1]) for step in range(model.LANE_STEPS)]
                half = model.WORD_BITS * ((ends[-1] - 1) // model.WORD_BITS) + model.WORD_BITS // 2
                assert ends[-1] > half
                assert 58 <= next(step for step, end in enumerate(ends) if end >= half) <= 61

    # lanes that run dry inside their segments
    low, high = gen_cases.STARVE_WORDS
    busy = range(gen_cases.STARVE_BUSY)
    for chunk in chunks[starve:]:
        result = model.decode_chunk(chunk.substreams())
        assert result.status == 0
        assert result.values == chunk.values
        for decoded_tile in result.tiles:
            assert low <= decoded_tile.words <= high
            assert decoded_tile.reads == decoded_tile.words > model.LANE_STEPS
            table = decoded_tile.table
            bits = [gen_cases.step_bits(decoded_tile.ranges[number], table) for number in range(model.LANES)]
            assert max(max(lane_bits) for lane_bits in bits) == gen_cases.SCRIPT_WIDE
            assert all(bits[number] == bits[lane] for number in busy)
            assert gen_cases.dry_points(bits[lane])
            for number in busy:
                wide = [s for s in decoded_tile.ranges[number] if s != gen_cases.SCRIPT_COMMON]
                assert all(table.nb[s] == model.MAX_NB for s in wide)
                assert len(wide) >= 0.8 * model.LANE_STEPS
            assert all(sum(bits[number]) < sum(bits[lane]) for number in range(gen_cases.STARVE_BUSY, model.LANES))


# ============================================================================
# Framing and chunk errors
# ============================================================================


def test_framing_rules():
    rng = random.Random(15)
    substreams = model.encode_chunk(random_chunk(rng, "peaked")).substreams()
    good = model.chunk_beats(substreams)
    span = len(good)

    # in_first with in_last in mid-chunk is an illegal header
    beats = good[:10] + [model.Beat(1, 1, good[0].data)] + good
    result = model.run_stream(beats)
    assert [entry.status for entry in result.entries] == [model.FRAME_ERR, model.HDR_ERR, 0]
    assert (result.dropped, result.errors, result.chunks_in) == (1, 1, 1)

    # strays before a header
    beats = [model.Beat(0, 1, 5), model.Beat(0, 0, 6)] + good
    result = model.run_stream(beats)
    assert (result.dropped, result.errors, result.chunks_in) == (2, 0, 1)
    assert result.entries[0].header == 2 and result.entries[0].span == span

    # legal limits of len_t
    for length, status in [(41, model.HDR_ERR), (42, None), (128, None), (129, model.HDR_ERR)]:
        lengths = [length] + [58] * 7
        entries, _, current = model.frame_beats([model.Beat(1, 0, model.header_data(lengths))])
        if status:
            assert entries[0].status == status and current is None
        else:
            assert current is entries[0]


def test_malformed_case():
    case = gen_cases.case_malformed()
    result = model.run_stream(case.beats)
    assert result.open is None
    statuses = [entry.status for entry in result.entries]
    expected = [
        0,
        model.HDR_ERR, 0,
        model.HDR_ERR, 0,
        model.HDR_ERR, 0,
        model.FRAME_ERR, 0,
        model.FRAME_ERR, 0,
        model.FRAME_ERR, 0,
        0,
        model.TILE_ERR, 0,
        model.TILE_ERR, 0,
        model.TILE_ERR, 0,
        model.TILE_ERR, 0,
        None, 0,
        model.STATE_ERR, 0,
        0,
        model.STATE_ERR, 0,
        model.STATE_ERR, 0,
    ]
    assert len(statuses) == len(expected)
    for status, wanted in zip(statuses, expected):
        if wanted is None:
            assert status & model.LANE_ERR and not status & model.TILE_ERR
        else:
            assert status == wanted

    # the fault sits in one tile
    for entry in result.entries:
        if entry.decoded and entry.status:
            assert sum(1 for tile in entry.decoded.tiles if tile.status) == 1

    # good chunks decode, also right after a fault
    sources = dict(case.sources)
    for entry in result.entries:
        if entry.header in sources:
            assert entry.decoded.values == sources[entry.header]

    # states below 2^16 in tile 0, one per lane of the good chunk
    low = result.entries[-5]
    state_bits = model.words_to_bits(low.substreams()[0][model.STATE_WORD:model.RAW_WORD])
    for lane in range(model.LANES):
        assert min((state_bits >> (24 * (4 * lane + i))) & model.STATE_MASK for i in range(model.STATES)) < 4096

    # flagged chunks give zeros
    for entry in result.entries:
        if entry.output is not None and entry.status:
            assert result.expect[64 * entry.output:64 * entry.output + 64] == [0] * 64

    assert result.status == 0x1F
    assert result.chunks_in == 25
    assert result.errors == 3 + 8
    header_lengths = [model.header_lengths(case.beats[entry.header].data) for entry in result.entries[1:5:2]]
    assert result.dropped == (1 + max(header_lengths[0])) + (1 + 129) + 1 + 3


# ============================================================================
# Rate at chunk changes
# ============================================================================


def rate_chunks(build, rare_freq, rare_nb, chunk_bits=5.0):
    """Decoded chunks of a rate case, each checked against its table and sources."""
    case = build()
    result = model.run_stream(case.beats)
    assert result.open is None
    assert result.chunks_in == gen_cases.RATE_CHUNKS == len(case.sources)
    assert (result.status, result.dropped, result.errors) == (0, 0, 0)
    sources = dict(case.sources)
    low, high = gen_cases.RATE_WORDS[case.name]
    chunks = []
    for entry in result.entries:
        assert entry.decoded.values == sources[entry.header]
        for tile in entry.decoded.tiles:
            table = tile.table
            assert table.freq == [rare_freq] * 15 + [model.TOTAL_FREQ - 15 * rare_freq]
            assert table.nb == [rare_nb] * 15 + [0]
            assert table.base == [8 * s for s in range(model.RANGES)]
            assert low <= tile.words <= high
        assert entry.decoded.bits_per_value() <= chunk_bits
        chunks.append(entry.decoded)

    # back to back, so that the input port never waits for the sender
    headers = [entry.header for entry in result.entries]
    assert headers[0] == 0
    assert all(entry.header + entry.span == next_header for entry, next_header in zip(result.entries, headers[1:]))
    return case, chunks


def rare_steps(tile, lane):
    return [step for step, s in enumerate(tile.ranges[lane]) if s < gen_cases.RATE_COMMON]


def test_rate_busy_case():
    case, chunks = rate_chunks(gen_cases.case_rate_busy, 1, 7)
    rare = 0
    for decoded in chunks:
        for tile in decoded.tiles:
            assert tile.reads == tile.words
            for lane in range(model.LANES):
                steps = rare_steps(tile, lane)
                if lane in gen_cases.RATE_BUSY["lanes"]:
                    rare += len(steps)
                else:
                    assert steps == [] and tile.table.seg_len[lane] == 0
    share = rare / (len(chunks) * model.TILES * 2 * model.LANE_STEPS)
    assert 0.65 <= share <= 0.75, f"busy lanes rare on {share:.3f} of their steps"
    bits = sum(decoded.bits_per_value() for decoded in chunks) / len(chunks)
    assert 4.6 <= bits <= 5.0, f"{bits:.3f} bits per value"


def test_rate_tail_case():
    case, chunks = rate_chunks(gen_cases.case_rate_tail, 1, 7)
    for decoded in chunks:
        for tile in decoded.tiles:
            assert tile.reads == tile.words
            for lane in range(model.LANES):
                assert rare_steps(tile, lane) == list(gen_cases.RATE_TAIL["steps"])
    bits = sum(decoded.bits_per_value() for decoded in chunks) / len(chunks)
    assert 3.7 <= bits <= 4.1, f"{bits:.3f} bits per value"


def test_rate_unread_case():
    case, chunks = rate_chunks(gen_cases.case_rate_unread, 2, 3)
    lane = gen_cases.RATE_UNREAD["lane"]
    extra = gen_cases.RATE_UNREAD["extra"]
    low, high = gen_cases.RATE_UNREAD["words"]
    rare = 0
    for decoded in chunks:
        for tile in decoded.tiles:
            rare += sum(len(rare_steps(tile, number)) for number in range(model.LANES))

            # five zero words after lane 7's bits, inside its segment and never read
            needed = (tile.segment_bits[lane] + model.WORD_BITS - 1) // model.WORD_BITS
            assert tile.table.seg_len[lane] == needed + extra
            assert tile.reads == tile.words - extra
            assert low <= tile.words - extra <= high
            assert model.SEGMENT_WORD + sum(tile.table.seg_len) == tile.words
    for entry in model.run_stream(case.beats).entries:
        for words in entry.substreams():
            assert words[-extra:] == [0] * extra
    share = rare / (len(chunks) * model.TILES * model.LANES * model.LANE_STEPS)
    assert 0.14 <= share <= 0.20, f"rare on {share:.3f} of the steps"


def test_rate_refill_case():
    case = gen_cases.case_rate_refill()
    result = model.run_stream(case.beats)
    sources = dict(case.sources)
    assert result.open is None and len(result.entries) == gen_cases.RATE_CHUNKS
    lane = gen_cases.REFILL_LANE
    for entry in result.entries:
        assert entry.status == 0 and entry.decoded.values == sources[entry.header]
        assert entry.decoded.bits_per_value() <= 5.0
        for tile in entry.decoded.tiles:
            assert tile.words <= 63
            bits = gen_cases.step_bits(tile.ranges[lane], tile.table)
            needed = (sum(bits) + model.WORD_BITS - 1) // model.WORD_BITS
            assert sum(bits[:4]) >= gen_cases.REFILL_START
            assert 0 < sum(bits) % model.WORD_BITS < model.WORD_BITS // 2
            assert needed >= 4 and tile.table.seg_len[lane] == needed + 1
            assert tile.reads == tile.words - 1

    # back to back, so that the input port never waits for the sender
    headers = [entry.header for entry in result.entries]
    assert all(entry.header + entry.span == next_header for entry, next_header in zip(result.entries, headers[1:]))


def check_head_case(build, plan, bits_range):
    case, chunks = rate_chunks(build, 1, 7)
    lanes = plan["lanes"]
    extra = plan["extra"]
    for decoded in chunks:
        for tile in decoded.tiles:
            for lane in range(model.LANES):
                if lane in lanes:
                    assert rare_steps(tile, lane) == list(plan["steps"])
                    needed = (tile.segment_bits[lane] + model.WORD_BITS - 1) // model.WORD_BITS
                    assert tile.table.seg_len[lane] == needed + extra
                else:
                    assert rare_steps(tile, lane) == [] and tile.table.seg_len[lane] == 0
            assert tile.reads == tile.words - extra * len(lanes)
            assert model.SEGMENT_WORD + sum(tile.table.seg_len) == tile.words

    # the unread words are zero and close each rare lane's segment
    for entry in model.run_stream(case.beats).entries:
        for words, tile in zip(entry.substreams(), entry.decoded.tiles):
            for lane in lanes:
                end = model.SEGMENT_WORD + sum(tile.table.seg_len[:lane + 1])
                assert words[end - extra:end] == [0] * extra
    bits = sum(decoded.bits_per_value() for decoded in chunks) / len(chunks)
    low, high = bits_range
    assert low <= bits <= high, f"{bits:.3f} bits per value"


def test_rate_head_case():
    check_head_case(gen_cases.case_rate_head, gen_cases.RATE_HEAD, (2.6, 2.8))


def test_rate_solo_case():
    check_head_case(gen_cases.case_rate_solo, gen_cases.RATE_SOLO, (1.7, 1.8))


def test_rate_pair_case():
    case, chunks = rate_chunks(gen_cases.case_rate_pair, 1, 7, chunk_bits=6.5)
    lanes = gen_cases.RATE_PAIR["lanes"]
    for decoded in chunks:
        for tile in decoded.tiles:
            assert tile.words == 62 and tile.reads == tile.words
            for lane in range(model.LANES):
                if lane in lanes:
                    assert rare_steps(tile, lane) == list(range(model.LANE_STEPS))
                    assert tile.segment_bits[lane] == 19 * model.LANE_STEPS
                    assert tile.table.seg_len[lane] == 10
                else:
                    assert rare_steps(tile, lane) == [] and tile.table.seg_len[lane] == 0
    bits = sum(decoded.bits_per_value() for decoded in chunks) / len(chunks)
    assert 6.2 <= bits <= 6.3, f"{bits:.3f} bits per value"


# ============================================================================
# Committed case files
# ============================================================================


def test_case_files_current():
    files, _ = gen_cases.build_all()
    on_disk = {path.name for path in gen_cases.CASES_DIR.iterdir() if path.is_file()}
    assert on_disk == set(files), f"case files differ in name: {sorted(on_disk ^ set(files))}"
    for name, text in files.items():
        committed = (gen_cases.CASES_DIR / name).read_text()
        assert committed == text, f"{name} is stale, run python3 model/gen_cases.py"


def test_case_files_format():
    for path in sorted(gen_cases.CASES_DIR.iterdir()):
        lines = path.read_text().splitlines()
        assert gen_cases.GENERATED in lines[0]
        digits = {".stim.hex": 257, ".expect.hex": 256, ".chunks.hex": 8, ".summary.hex": 8}
        for suffix, width in digits.items():
            if path.name.endswith(suffix):
                assert all(len(line) == width for line in lines[1:]), path.name
        if path.name.endswith(".summary.hex"):
            assert len(lines) == 8


# ============================================================================
# Runner
# ============================================================================


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS  {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
