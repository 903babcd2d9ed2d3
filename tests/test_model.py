import filecmp
import random
import struct
import subprocess
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent.parent / "model"
CASES_DIR = Path(__file__).resolve().parent / "cases"
sys.path.insert(0, str(MODEL_DIR))

from fac_decode import decompress  # noqa: E402
from fac_model import CLOSE, chunk_residuals, compress, fold, map_word, unfold, unmap_word  # noqa: E402
from gen_cases import CASES  # noqa: E402


def float_bits(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def random_beats(rng, count):
    return [[rng.getrandbits(32) for _ in range(16)] for _ in range(count)]


def smooth_beats(rng, count, row_words):
    words = []
    for n in range(count * 16):
        row, column = divmod(n, row_words)
        words.append(float_bits(-40.0 + 0.01 * column + 0.3 * row + rng.uniform(-1e-4, 1e-4)))
    return [words[i:i + 16] for i in range(0, len(words), 16)]


def input_of(stream):
    return [word for item in stream if item != CLOSE for word in item[0]]


def round_trip(stream, row_words, chunk_rows):
    chunks = compress(stream, row_words, chunk_rows)
    recovered = []
    for chunk in chunks:
        assert chunk.output_words == len(chunk.words)
        recovered += decompress(chunk.words, row_words, chunk.input_words)
    assert recovered == input_of(stream)
    return chunks


# map and fold

@pytest.mark.parametrize("f, u", [
    (0x3F800000, 0xBF800000),
    (0xBF800000, 0x407FFFFF),
    (0x00000000, 0x80000000),
    (0x80000000, 0x7FFFFFFF),
    (0x7F800000, 0xFF800000),
    (0xFF800000, 0x007FFFFF),
])
def test_map(f, u):
    assert map_word(f) == u
    assert unmap_word(u) == f


def test_map_keeps_float_order():
    values = [-1e30, -2.5, -1.0, -1e-30, -0.0, 0.0, 1e-30, 1.0, 2.5, 1e30]
    mapped = [map_word(float_bits(x)) for x in values]
    assert mapped == sorted(mapped)


@pytest.mark.parametrize("r, z", [
    (0, 0),
    (1, 2),
    (0xFFFFFFFF, 1),
    (0xFFFFFFFE, 3),
    (0x7FFFFFFF, 0xFFFFFFFE),
    (0x80000000, 0xFFFFFFFF),
])
def test_fold(r, z):
    assert fold(r) == z
    assert unfold(z) == r


# neighbours

def test_plane_surface_leaves_edges_only():
    # u = 0x100 * row + 3 * column over two 128-word rows, so r is 0 inside the array
    u = [[0x100 * row + 3 * column for column in range(128)] for row in range(2)]
    words = [unmap_word(value) for row in u for value in row]
    lanes = chunk_residuals([words[i:i + 16] for i in range(0, 256, 16)], 128)

    def z(row, column):
        beat, word = divmod(row * 128 + column, 16)
        return lanes[word // 4][beat * 4 + word % 4]

    assert z(0, 0) == 0
    assert all(z(0, column) == 6 for column in range(1, 128))
    assert z(1, 0) == 0x200
    assert all(z(1, column) == 0 for column in range(1, 128))


def test_chunk_starts_without_north():
    words = [unmap_word(7)] * 128
    beats = [(words[i:i + 16], i == 112) for i in range(0, 128, 16)] * 2
    first, second = compress(beats, 128, 2)
    assert first.words == second.words


# bitmap and plane order

def test_constant_zero_chunk():
    chunk, = compress([([0xFFFFFFFF] * 16, True)], 128, 1)
    assert chunk.words == [0, 0, 0, 0]
    assert (chunk.input_words, chunk.output_words, chunk.end) == (16, 4, "tlast")


def test_single_bump_in_lane_one():
    # u = 3 at column 5 gives z = 6 there and z = 5 (r = -3) at column 6
    words = [0xFFFFFFFF] * 16
    words[5] = 0xFFFFFFFC
    chunk, = compress([(words, True)], 128, 1)
    assert chunk.words == [0, 7, 0b100, 0b010, 0b110, 0, 0]


def test_planes_follow_lane_cycles():
    # lane 0 word 0 gives z = 0x7E (planes 1..6), lane 2 words 1 and 2 give z = 0x1E and 0x1D
    words = [0xFFFFFFC0] * 16
    words[9] = 0xFFFFFFB1
    chunk, = compress([(words, True)], 128, 1)
    assert chunk.words == [
        0x7E, 1, 1, 1, 1,
        0,
        0x1F, 4, 2, 6, 6,
        0,
        1, 1,
        6,
    ]


def test_group_spans_eight_beats():
    # u = 1 in column 15 of every beat gives z = 2 there and z = 1 (r = -1) in the next
    # beat's word 0, which takes its W from the previous beat
    words = [0xFFFFFFFF] * 15 + [0xFFFFFFFE]
    chunk, = compress([(words, False)] * 8 + [CLOSE], 128, 1)
    assert chunk.end == "rows"
    assert chunk.words == [1, 0x11111110, 0, 0, 2, 0x88888888]


# chunk ends

def test_chunk_ends():
    rng = random.Random(11)
    stream = [(words, False) for words in random_beats(rng, 20)]
    stream[2] = (stream[2][0], True)
    stream.insert(6, CLOSE)
    stream.insert(12, CLOSE)
    stream.insert(13, CLOSE)
    chunks = compress(stream, 128, 2)
    assert [(c.input_words, c.end, c.empty_close) for c in chunks] == [
        (48, "tlast", False), (48, "close", False), (80, "close", False), (144, "open", False)]


def test_close_after_full_set_is_empty():
    rng = random.Random(12)
    stream = [(words, False) for words in random_beats(rng, 8)] + [CLOSE, CLOSE]
    chunk, = compress(stream, 128, 2)
    assert (chunk.end, chunk.empty_close, chunk.input_words) == ("close", True, 128)
    assert decompress(chunk.words, 128, 128) == input_of(stream)


def test_open_chunk_holds_full_sets_only():
    rng = random.Random(13)
    stream = [(words, False) for words in random_beats(rng, 13)]
    open_chunk, = compress(stream, 128, 2)
    closed, = compress(stream[:8] + [CLOSE], 128, 2)
    assert open_chunk.end == "open"
    assert open_chunk.words == closed.words


def test_geometry_limits():
    for row_words, chunk_rows in ((96, 1), (144, 1), (8224, 1), (128, 0)):
        with pytest.raises(ValueError):
            compress([], row_words, chunk_rows)


# round trip

@pytest.mark.parametrize("row_words", [128, 160, 1024, 8192])
@pytest.mark.parametrize("kind", ["random", "smooth"])
def test_round_trip(row_words, kind):
    rng = random.Random(row_words * 2 + (kind == "smooth"))
    count = max(3 * row_words // 16, 40)
    if kind == "random":
        beats = random_beats(rng, count)
    else:
        beats = smooth_beats(rng, count, row_words)
    chunks = round_trip([(words, False) for words in beats] + [CLOSE], row_words, 2)
    if kind == "smooth":
        assert sum(c.output_words for c in chunks) < sum(c.input_words for c in chunks) // 2


@pytest.mark.parametrize("row_words", [128, 160, 1024])
def test_round_trip_early_ends(row_words):
    rng = random.Random(row_words)
    stream = []
    for words in smooth_beats(rng, 3 * row_words // 16 + 50, row_words):
        event = rng.random()
        if event < 0.05:
            stream.append(CLOSE)
        stream.append((words, event > 0.9))
    stream.append(CLOSE)
    chunks = round_trip(stream, row_words, 2)
    assert {c.end for c in chunks} >= {"tlast", "close"}


def test_round_trip_every_end_position():
    rng = random.Random(14)
    for length in range(1, 25):
        beats = random_beats(rng, length)
        round_trip([(words, b == length - 1) for b, words in enumerate(beats)], 128, 4)
        round_trip([(words, False) for words in beats] + [CLOSE], 128, 4)


def test_decode_rejects_wrong_length():
    rng = random.Random(15)
    chunk, = compress([(words, False) for words in random_beats(rng, 8)] + [CLOSE], 128, 1)
    with pytest.raises(ValueError):
        decompress(chunk.words[:-1], 128, 128)
    with pytest.raises(ValueError):
        decompress(chunk.words + [0], 128, 128)


# generated cases

def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), str(tmp_path)], check=True)
    names = sorted(p.name for p in tmp_path.iterdir())
    assert len(names) == 3 * len(CASES)
    match, mismatch, errors = filecmp.cmpfiles(CASES_DIR, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []
    assert sum((CASES_DIR / name).stat().st_size for name in names) < 3_000_000


def test_cases_decode():
    for case in CASES:
        name = case.__name__
        row_words, chunk_rows, beats, expected = [
            int(line, 16) for line in (CASES_DIR / f"{name}.cfg.hex").read_text().split()]
        lines = (CASES_DIR / f"{name}.in.hex").read_text().split()
        out = (CASES_DIR / f"{name}.exp.hex").read_text().split()
        assert (len(lines), len(out)) == (beats, expected)
        assert all(len(line) == 129 for line in lines) and all(len(line) == 9 for line in out)

        # rebuild the chunks from the last flags on both sides
        words = [int(line[1 + 8 * (15 - i):9 + 8 * (15 - i)], 16) for line in lines for i in range(16)]
        assert words == input_of(case()[2])
        chunk_words = []
        position = 0
        for chunk in compress(case()[2], row_words, chunk_rows):
            end = next(n for n in range(position, len(out)) if out[n][0] == "1") + 1
            chunk_words.append([int(line[1:], 16) for line in out[position:end]])
            position = end
            assert decompress(chunk_words[-1], row_words, chunk.input_words) == \
                words[:chunk.input_words]
            words = words[chunk.input_words:]
        assert position == len(out)
