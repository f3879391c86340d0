"""Self-checks of the reference model and its testbench vectors."""

import random
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fbc_model as model  # noqa: E402
import gen_cases  # noqa: E402
import gen_workloads  # noqa: E402
import tiles  # noqa: E402


def check_round_trip(pixels, window_depth=32, **options):
    coded = model.encode_tile(pixels, window_depth, **options)
    decoded = model.decode_tile(coded.beats, coded.size, coded.raw, window_depth)
    assert decoded == pixels, "decoded tile differs from the input"

    assert 1 <= len(coded.beats) <= 4
    assert model.header_record(coded, False) >> 13 == len(coded.beats)
    if coded.raw:
        assert coded.size == 1024
        assert coded.beats == model.beats_from_tile(pixels)
        assert coded.keep_last == 0xFFFFFFFF
    else:
        assert coded.size == coded.stream_size < 1024
        assert len(coded.beats) == -(-coded.size // 256)
        stream = sum(bit << k for k, bit in enumerate(coded.bits))
        assert stream == sum(beat << (256 * n) for n, beat in enumerate(coded.beats))
    return coded


def bit_string(value, width):
    return "".join(str((value >> k) & 1) for k in range(width))


def written(function, *arguments):
    writer = model.BitWriter()
    function(writer, *arguments)
    return "".join(map(str, writer.bits))


# Hash, prediction and beat layout

def reference_hash(x, y):
    swapped = ((y & 0xFFFF) << 16) | (y >> 16)
    v = f"{x ^ swapped:032b}"[::-1]
    fields = [v[5 * k:5 * k + 5] for k in range(6)] + [v[30:32] + "000"]
    h = 0
    for part in fields:
        h ^= int(part[::-1], 2)
    return h


def test_hash_matches_formula():
    rng = random.Random(1)
    pairs = [(0, 0), (0xFFFFFFFF, 0), (0, 0xFFFFFFFF), (0x80402010, 0x80402010), (0xC0000000, 0)]
    pairs += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(2000)]
    for x, y in pairs:
        assert model.pair_hash(x, y) == reference_hash(x, y)
    assert model.pair_hash(0xC0000000, 0) == 3
    assert model.pair_hash(0, 0x00000001) == 2


def test_hash_twin_keeps_bucket():
    rng = random.Random(2)
    for _ in range(500):
        x, y = rng.getrandbits(32), rng.getrandbits(32)
        assert model.pair_hash(x ^ tiles.HASH_TWIN, y ^ tiles.HASH_TWIN) == model.pair_hash(x, y)
        assert model.pair_hash(tiles.complement(x), tiles.complement(y)) == model.pair_hash(x, y)


def test_prediction_rules():
    assert model.med(10, 20, 25) == 10
    assert model.med(10, 20, 5) == 20
    assert model.med(10, 20, 15) == 15
    assert model.med(200, 100, 150) == 150
    assert model.med(7, 7, 7) == 7

    pixels = [0x01020304 * (i + 1) & 0xFFFFFFFF for i in range(32)]
    assert model.predict(pixels, 0) == 0
    assert model.predict(pixels, 5) == pixels[4]
    assert model.predict(pixels, 16) == pixels[8]
    left, above, corner = 0x10FF0020, 0x20000010, 0x15808015
    pixels[8], pixels[1], pixels[0] = left, above, corner
    assert model.predict(pixels, 9) == 0x1B7F001B


def test_delta_mapping():
    assert [model.zigzag(d) for d in (0, -1, 1, -2, 2, 127, -128)] == [0, 1, 2, 3, 4, 254, 255]
    assert all(model.unzigzag(model.zigzag(d)) == d for d in range(-128, 128))
    assert model.signed_delta(0x00, 0x80) == -128
    assert model.signed_delta(0x7F, 0x00) == 127


def test_beat_layout():
    pixels = list(range(0x100, 0x120))
    beats = model.beats_from_tile(pixels)
    assert (beats[1] >> 32) & 0xFFFFFFFF == pixels[9]
    assert beats[3] >> 224 == pixels[31]
    assert model.tile_from_beats(beats) == pixels


# Token codes

def test_channel_codes():
    expected = {
        0: "0",
        1: "10" + "00",
        4: "10" + "11",
        5: "110" + "0000",
        20: "110" + "1111",
        21: "111" + "10101000",
        255: "111" + "11111111",
    }
    for z, bits in expected.items():
        assert written(model.write_channel, z) == bits


def test_match_codes():
    assert written(model.write_match, 1, 1, 32) == "1" + "00000" + "0"
    assert written(model.write_match, 32, 2, 32) == "1" + "11111" + "10" + "00"
    assert written(model.write_match, 3, 5, 32) == "1" + "01000" + "10" + "11"
    assert written(model.write_match, 1, 6, 32) == "1" + "00000" + "11" + "00000"
    assert written(model.write_match, 1, 31, 32) == "1" + "00000" + "11" + "10011"
    assert written(model.write_match, 16, 7, 16) == "1" + "1111" + "11" + "10000"


def test_worked_example():
    pixels = tiles.flat(0x80402010)
    coded = check_round_trip(pixels)
    assert coded.size == 58
    assert not coded.raw
    assert len(coded.beats) == 1
    assert coded.keep_last == 0xFF
    assert coded.tokens == [("lit", 0, 0x10, 0x20, 0x40, -0x80), ("match", 1, 1, 31)]

    literal = "0" + "".join("111" + bit_string(z, 8) for z in (32, 64, 128, 255))
    match = "1" + "00000" + "11" + bit_string(25, 5)
    assert coded.beats[0] == int((literal + match)[::-1], 2)


def test_every_token_kind():
    rng = random.Random(3)
    lengths = set()
    offsets = set()
    for spec in gen_cases.SHORT_MATCHES:
        pixels = tiles.with_matches(rng, spec)
        coded = check_round_trip(pixels)
        for token in coded.tokens:
            if token[0] == "match":
                lengths.add(token[3])
                offsets.add(token[2])
    assert {1, 2, 5, 6, 31} <= lengths
    assert {1, 2, 16, 17, 30} <= offsets

    codes = set()
    for pixels, _ in gen_cases.token_codes_case(random.Random(4)):
        coded = check_round_trip(pixels)
        codes |= {model.zigzag(d) for token in coded.tokens for d in token[2:]}
    assert {0, 1, 4, 5, 20, 21, 254, 255} <= codes


def test_one_step_writes_two_tokens():
    # pixel 5 closes the match from pixel 3 and writes its own literal
    rng = random.Random(5)
    pixels = tiles.with_matches(rng, [(3, 2, 2)])
    tokens = model.code_tokens(pixels)
    position = tokens.index(("match", 3, 2, 2))
    assert tokens[position + 1][:2] == ("lit", 5)

    # pixel 7 closes the match from pixel 6 and opens the next
    tokens = model.code_tokens(tiles.virus(0x12345678))
    position = tokens.index(("match", 6, 3, 1))
    assert tokens[position + 1] == ("match", 7, 1, 1)


def test_pixel_31_has_no_candidate():
    pixels = tiles.smooth(random.Random(6))
    pixels[31] = pixels[0]
    assert model.code_tokens(pixels)[-1][:2] == ("lit", 31)


# Tile families

def test_flat_tiles():
    rng = random.Random(7)
    for colour in [0, 0xFFFFFFFF, 0x80402010] + [rng.getrandbits(32) for _ in range(50)]:
        coded = check_round_trip(tiles.flat(colour))
        assert coded.tokens[1:] == [("match", 1, 1, 31)]
        assert len(coded.beats) == 1


def test_noise_is_raw():
    rng = random.Random(8)
    for _ in range(200):
        pixels = tiles.noise(rng)
        coded = check_round_trip(pixels)
        assert coded.raw
        assert coded.size == 1024
        assert coded.beats == model.beats_from_tile(pixels)
        assert model.header_record(coded, True) == 1024 | (1 << 11) | (1 << 12) | (4 << 13)


def test_gradients_compress():
    rng = random.Random(9)
    for _ in range(200):
        step = rng.choice((0x01010101, 0x02020202, 0xFFFFFFFF, 0x01FF01FF))
        coded = check_round_trip(tiles.gradient(rng.getrandbits(32), step, rng.choice((0, step))))
        assert not coded.raw


def test_complementary_pixels():
    rng = random.Random(10)
    for _ in range(100):
        colour = rng.getrandbits(32)
        coded = check_round_trip(tiles.alternating(colour))
        assert all(token[0] == "lit" for token in coded.tokens)

        coded = check_round_trip(tiles.virus(colour))
        short = [token for token in coded.tokens if token[0] == "match"]
        assert len(short) == 14
        assert all(token[3] == 1 for token in short)
        assert not coded.raw


def test_window_depth():
    rng = random.Random(11)
    same = 0
    for _ in range(20):
        pixels = tiles.with_matches(rng, [(20, 17, 1)])
        assert ("match", 20, 17, 1) in check_round_trip(pixels, 32).tokens
        assert ("lit", 20) in [token[:2] for token in check_round_trip(pixels, 16).tokens]

        pixels = tiles.with_matches(rng, [(20, 16, 3)], window_depth=16)
        wide = check_round_trip(pixels, 32)
        narrow = check_round_trip(pixels, 16)
        assert ("match", 20, 16, 3) in narrow.tokens
        if narrow.tokens == wide.tokens:
            assert narrow.stream_size == wide.stream_size - sum(token[0] == "match" for token in wide.tokens)
            same += 1
    assert same > 10

    with pytest.raises(ValueError):
        model.encode_tile(tiles.flat(0), window_depth=15)


def test_round_trip_structured():
    rng = random.Random(12)
    raw = 0
    for n in range(5000):
        coded = check_round_trip(tiles.structured(rng), window_depth=32 if n % 4 else 16)
        raw += coded.raw
    assert 200 < raw < 4000


def test_round_trip_every_depth():
    rng = random.Random(13)
    for depth in range(16, 33):
        for _ in range(40):
            check_round_trip(tiles.structured(rng), depth)


def test_size_boundaries():
    rng = random.Random(14)
    expected = {256: (1, 0xFFFFFFFF), 257: (2, 0x1), 513: (3, 0x1), 768: (3, 0xFFFFFFFF), 769: (4, 0x1),
                1016: (4, 0x7FFFFFFF), 1017: (4, 0xFFFFFFFF), 1023: (4, 0xFFFFFFFF)}
    for size, (beats, keep) in expected.items():
        coded = check_round_trip(tiles.with_size(rng, size))
        assert (coded.size, coded.raw, len(coded.beats), coded.keep_last) == (size, False, beats, keep)

    for size in (1024, 1025, 1440):
        pixels = tiles.with_size(rng, size)
        coded = check_round_trip(pixels)
        assert coded.raw and coded.size == 1024 and coded.stream_size == size
        assert coded.beats == model.beats_from_tile(pixels)


def test_force_raw():
    rng = random.Random(15)
    for pixels in (tiles.flat(0x80402010), tiles.virus(0x1234), tiles.structured(rng)):
        coded = check_round_trip(pixels, force_raw=True)
        assert coded.raw and coded.size == 1024 and coded.keep_last == 0xFFFFFFFF
        assert coded.beats == model.beats_from_tile(pixels)


def test_literal_only():
    coded = check_round_trip(tiles.flat(0x80402010), literal_only=True)
    assert coded.size == 45 + 31 * 5
    assert all(token[0] == "lit" for token in coded.tokens)

    rng = random.Random(16)
    for _ in range(300):
        pixels = tiles.structured(rng)
        coded = check_round_trip(pixels, literal_only=True)
        assert all(token[0] == "lit" for token in coded.tokens)


# Corrupted input

def test_corrupted_stream_is_caught():
    pixels = tiles.with_matches(random.Random(17), [(8, 7, 2)])
    coded = check_round_trip(pixels)

    flipped = list(coded.beats)
    flipped[0] ^= 1 << 4
    with pytest.raises(AssertionError):
        assert model.decode_tile(flipped, coded.size, coded.raw) == pixels, "decoded tile differs from the input"

    padded = list(coded.beats)
    padded[-1] |= 1 << 255
    with pytest.raises(ValueError):
        model.decode_tile(padded, coded.size, coded.raw)

    with pytest.raises(ValueError):
        model.decode_tile(coded.beats, coded.size - 1, coded.raw)


def test_decoder_rejects_wrong_depth():
    pixels = tiles.with_matches(random.Random(18), [(20, 16, 3)], window_depth=16)
    coded = model.encode_tile(pixels, 16)
    try:
        decoded = model.decode_tile(coded.beats, coded.size, coded.raw, 32)
    except ValueError:
        decoded = None
    assert decoded != pixels


# Stream and header

def test_header_fields():
    coded = model.encode_tile(tiles.flat(0x80402010))
    record = model.header_record(coded, True)
    assert record == 58 | (1 << 12) | (1 << 13)
    assert model.record_fields(record) == {"size": 58, "raw": 0, "frame_start": 1, "beats": 1}
    assert model.header_beat(record, 7) == (7 << 32) | record


def test_stream_order_and_index():
    rng = random.Random(19)
    stream = model.Stream()
    pattern = [tiles.noise(rng), tiles.flat(1), tiles.virus(5), tiles.flat(2), tiles.noise(rng), tiles.flat(3)]
    starts = [False, False, True, False, False, True]
    for pixels, start in zip(pattern, starts):
        stream.push_tile(pixels, frame_start=start)

    assert [beat >> 32 for beat in stream.h_axis] == [0, 1, 0, 1, 2, 0]
    assert [(beat >> 12) & 1 for beat in stream.h_axis] == [int(start) for start in starts]
    assert stream.tile_count == 6 and stream.event == model.EVENT_FRAME_START

    beats = iter(stream.m_axis)
    for pixels, record in zip(pattern, stream.records):
        coded = model.encode_tile(pixels)
        for number, data in enumerate(coded.beats):
            last = number == len(coded.beats) - 1
            assert next(beats) == (data, coded.keep_last if last else 0xFFFFFFFF, last)
        assert record == model.header_record(coded, record >> 12 & 1)
    assert next(beats, None) is None


def test_stream_settings_and_errors():
    stream = model.Stream(ctrl=model.CTRL_ENABLE | model.CTRL_FORCE_RAW)
    stream.push_tile(tiles.flat(9))
    assert stream.coded[-1].raw

    stream.ctrl = model.CTRL_ENABLE | model.CTRL_LITERAL_ONLY
    stream.push_tile(tiles.flat(9))
    assert stream.coded[-1].size == 11 + 31 * 5

    beats = model.beats_from_tile(tiles.flat(9))
    for number, beat in enumerate(beats):
        stream.push_beat(beat, last=number == 2)
    assert stream.error_count == 1 and stream.event & model.EVENT_INPUT_ERROR
    assert stream.coded[-1].tokens[0][0] == "lit"

    stream.clear_counts()
    assert (stream.tile_count, stream.error_count) == (0, 0)

    stream.ctrl = 0
    with pytest.raises(RuntimeError):
        stream.push_tile(tiles.flat(9))


# Testbench vectors

def read_words(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py")
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_vectors_up_to_date():
    assert gen_cases.main(["--check"]) == 0


def test_vector_check_fails_on_bad_file(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(gen_cases.CASES_DIR, copy)
    assert gen_cases.main(["--check", "--dir", str(copy)]) == 0

    target = copy / "flat.hdr.hex"
    lines = target.read_text().splitlines()
    lines[2] = "000000000000303b"
    target.write_text("\n".join(lines) + "\n")
    assert gen_cases.main(["--check", "--dir", str(copy)]) == 1

    assert gen_cases.main(["--check", "--dir", str(tmp_path / "missing")]) == 1


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_vectors_decode(name):
    folder = gen_cases.CASES_DIR
    tile_count, beat_count, depth = read_words(folder / f"{name}.meta.hex")
    inputs = read_words(folder / f"{name}.in.hex")
    outputs = read_words(folder / f"{name}.out.hex")
    headers = read_words(folder / f"{name}.hdr.hex")
    controls = read_words(folder / f"{name}.ctl.hex")
    assert (len(inputs), len(outputs), len(headers), len(controls)) == (4 * tile_count, beat_count, tile_count,
                                                                         tile_count)

    index = 0
    for tile, (header, control) in enumerate(zip(headers, controls)):
        fields = model.record_fields(header & 0xFFFFFFFF)
        if control & 1:
            index = 0
        assert header >> 32 == index
        assert fields["frame_start"] == control & 1
        index += 1

        beats = outputs[:fields["beats"]]
        outputs = outputs[fields["beats"]:]
        assert [beat >> 288 for beat in beats] == [0] * (len(beats) - 1) + [1]
        assert all((beat >> 256) & 0xFFFFFFFF == 0xFFFFFFFF for beat in beats[:-1])
        keep = (beats[-1] >> 256) & 0xFFFFFFFF
        assert keep == model.keep_for(fields["size"], fields["raw"])

        data = [beat & ((1 << 256) - 1) for beat in beats]
        pixels = model.tile_from_beats(inputs[4 * tile:4 * tile + 4])
        assert model.decode_tile(data, fields["size"], fields["raw"], depth) == pixels
        if control & 2:
            assert fields["raw"]
    assert outputs == []


# Power workloads

def test_workloads_up_to_date():
    assert gen_workloads.main(["--check"]) == 0


def test_workload_check_fails_on_bad_file(tmp_path):
    assert gen_workloads.main(["--dir", str(tmp_path)]) == 0
    assert gen_workloads.main(["--check", "--dir", str(tmp_path)]) == 0

    target = tmp_path / "power_virus.in.hex"
    lines = target.read_text().splitlines()
    lines[2] = lines[3]
    target.write_text("\n".join(lines) + "\n")
    assert gen_workloads.main(["--check", "--dir", str(tmp_path)]) == 1

    assert gen_workloads.main(["--check", "--dir", str(tmp_path / "missing")]) == 1


def test_virus_flips_the_input_bus():
    beats = [int(line, 16) for line in (gen_workloads.CASES_DIR / "power_virus.in.hex").read_text().splitlines()
             if not line.startswith("//")]
    full = (1 << 256) - 1
    flips = sum(a ^ b == full for a, b in zip(beats, beats[1:]))
    assert flips == len(beats) - 1 - (len(beats) // 4 - 1) // gen_workloads.POLARITY_TILES

