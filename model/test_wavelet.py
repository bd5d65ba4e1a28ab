"""Wavelet tests, including the frame edges of the line-buffer form."""

import random

from .blocks import block_needs, blocks_of_precinct
from .config import COLUMNS
from .wavelet import (
    VerticalWavelet, horizontal, inverse_horizontal, inverse_vertical, lift, unlift, vertical,
    vertical_direct,
)

HEIGHTS = list(range(2, 13)) + [15, 16, 17, 31, 32, 33, 64, 65, 100, 127, 128, 129]


def _frame(lines, seed, columns=COLUMNS):
    # Mix random columns with the extremes that stress the 16-bit buffer words
    generator = random.Random(seed)
    frame = [[generator.randrange(4096) for _ in range(columns)] for _ in range(lines)]
    for y in range(lines):
        frame[y][0] = 4095 * (y % 2)
        frame[y][1] = 4095 * (1 - y % 2)
        frame[y][2] = 4095
        frame[y][3] = 0
    return frame


def test_lift_inverts():
    generator = random.Random(1)
    for size in range(2, 41):
        samples = [generator.randrange(-5000, 5000) for _ in range(size)]
        lows, highs = lift(samples)
        assert len(lows) == (size + 1) // 2 and len(highs) == size // 2
        assert unlift(lows, highs) == samples


def _textbook_lift(samples):
    # Extend the whole signal symmetrically, then lift every interior sample
    size = len(samples)
    margin = 4
    extended = {}
    for n in range(-margin, size + margin):
        index = n
        while index < 0 or index >= size:
            index = -index if index < 0 else 2 * (size - 1) - index
        extended[n] = samples[index]
    highs = {n: extended[n] - ((extended[n - 1] + extended[n + 1]) >> 1) for n in range(-3, size + 3, 2)}
    lows = [extended[n] + ((highs[n - 1] + highs[n + 1] + 2) >> 2) for n in range(0, size, 2)]
    return lows, [highs[n] for n in range(1, size, 2)]


def test_lift_is_symmetric_extension():
    generator = random.Random(2)
    for size in range(2, 41):
        for _ in range(20):
            samples = [generator.randrange(4096) for _ in range(size)]
            assert lift(samples) == _textbook_lift(samples), f"size {size}"


def test_line_buffers_match_direct_transform():
    for lines in HEIGHTS:
        columns = COLUMNS if lines <= 33 else 64
        frame = _frame(lines, lines, columns)
        assert vertical(frame) == vertical_direct(frame), f"{lines} lines"
        assert inverse_vertical(vertical(frame)) == frame
        print(f"  line buffers equal the direct transform at {lines} lines")


def test_odd_height_has_no_last_high_row():
    for lines in (3, 5, 7, 129):
        precincts = vertical(_frame(lines, 7, 16))
        assert len(precincts) == (lines + 1) // 2
        assert precincts[-1][1] is None
        assert all(high is not None for _, high in precincts[:-1])


def test_precinct_emitted_on_even_lines():
    lines = 9
    wavelet = VerticalWavelet(lines)
    emitted = []
    for y, row in enumerate(_frame(lines, 3, 8)):
        precinct = wavelet.push_line(row)
        if precinct is not None:
            emitted.append((y, precinct[0]))
    assert emitted == [(2, 0), (4, 1), (6, 2), (8, 3)]
    assert wavelet.finish()[0] == 4


def test_horizontal_inverts_and_fits_16_bits():
    generator = random.Random(4)
    for lines in (2, 3, 8):
        frame = _frame(lines, lines, COLUMNS)
        for y in range(lines):
            frame[y] = [4095 * ((x // (1 + y)) % 2) for x in range(COLUMNS)]
        frame[0] = [generator.randrange(4096) for _ in range(COLUMNS)]
        for low, high in vertical(frame):
            for row in (low, high):
                if row is None:
                    continue
                bands = horizontal(row)
                assert inverse_horizontal(bands) == row
                assert all(-32768 <= c <= 32767 for band in bands.values() for c in band)


def test_block_positions():
    low = list(range(COLUMNS))
    high = [-x for x in range(COLUMNS)]
    blocks = blocks_of_precinct(low, high)
    assert len(blocks) == 16 and all(len(block) == 128 for block in blocks)
    assert blocks_of_precinct(low, None) == blocks[:8]
    low_bands = horizontal(low)
    assert blocks[1] == low_bands["H3"]
    assert blocks[3] == low_bands["H2"][128:]
    assert blocks[6] == low_bands["H1"][256:384]
    assert blocks[12] == horizontal(high)["H1"][:128]


def test_block_needs():
    # Compare with the columns that change a block when perturbed
    needs = block_needs()
    assert [(block[0], block[-1]) for block in needs] == [
        (14, 1023), (14, 1023), (6, 514), (518, 1023), (2, 256), (258, 512), (514, 768), (770, 1023),
    ]
    generator = random.Random(9)
    row = [generator.randrange(4096) for _ in range(COLUMNS)]
    reference = blocks_of_precinct(row, None)
    for column in (2, 6, 14, 256, 257, 514, 515, 1023):
        changed = list(row)
        changed[column] += 1000
        blocks = blocks_of_precinct(changed, None)
        for position in range(8):
            determined = [i for i in range(128) if needs[position][i] < column]
            assert all(blocks[position][i] == reference[position][i] for i in determined)
